package wbp_tb_pkg;

  localparam int PARITY_BITS = 336;
  localparam int MESSAGE_BITS = 8192;
  localparam int FIELD_ORDER = 16383;
  localparam int FIELD_POLYNOMIAL = 'h4443;

  typedef logic [PARITY_BITS:0] generator_t;
  typedef logic [383:0] parity_t;
  typedef logic [MESSAGE_BITS-1:0] message_t;

  int field_power [0:FIELD_ORDER-1];
  int field_log [0:FIELD_ORDER];
  int correctable = 24;

  function automatic void build_field();
    int value;
    value = 1;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      field_power[i] = value;
      field_log[value] = i;
      value = value << 1;
      if ((value & (FIELD_ORDER + 1)) != 0)
        value = value ^ FIELD_POLYNOMIAL;
    end
  endfunction

  function automatic int field_multiply(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return field_power[(field_log[a] + field_log[b]) % FIELD_ORDER];
  endfunction

  // product of the distinct minimal polynomials of alpha^1 to alpha^(2t-1)
  function automatic generator_t generator_from_field();
    generator_t product;
    generator_t next;
    bit covered [int];
    int coefficient [0:16];
    int degree;
    int exponent;
    logic [16:0] minimal;
    build_field();
    product = 1;
    for (int root = 1; root < 2 * correctable; root++) begin
      if (covered.exists(root))
        continue;
      foreach (coefficient[k])
        coefficient[k] = 0;
      coefficient[0] = 1;
      degree = 0;
      exponent = root;

      // multiply out (x + alpha^e) over the cyclotomic coset of the root
      do begin
        covered[exponent] = 1;
        for (int k = degree + 1; k > 0; k--)
          coefficient[k] = coefficient[k - 1] ^ field_multiply(coefficient[k], field_power[exponent]);
        coefficient[0] = field_multiply(coefficient[0], field_power[exponent]);
        degree++;
        exponent = (exponent * 2) % FIELD_ORDER;
      end while (exponent != root && degree < 16);

      minimal = '0;
      for (int k = 0; k <= degree; k++) begin
        if (coefficient[k] > 1)
          return '0;
        minimal[k] = coefficient[k][0];
      end

      next = '0;
      for (int k = 0; k <= degree; k++)
        if (minimal[k])
          next = next ^ (product << k);
      product = next;
    end
    return product;
  endfunction

  // serial division, message bit 0 first
  function automatic parity_t bch_parity(input message_t message, input generator_t generator);
    logic [PARITY_BITS-1:0] remainder;
    logic feedback;
    parity_t parity;
    remainder = '0;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      feedback = message[i] ^ remainder[PARITY_BITS-1];
      remainder = remainder << 1;
      if (feedback)
        remainder = remainder ^ generator[PARITY_BITS-1:0];
    end
    parity = '0;
    for (int j = 0; j < PARITY_BITS; j++)
      parity[j] = remainder[PARITY_BITS-1-j];
    return parity;
  endfunction

  // every copy of a line has its own data, made from its address and serial number
  function automatic logic [511:0] line_data(input logic [39:0] address, input int unsigned serial);
    logic [63:0] state;
    logic [63:0] mixed;
    logic [511:0] data;
    state = ({24'h0, address} * 64'h9E37_79B9_7F4A_7C15) ^ ({32'h0, serial} * 64'hC2B2_AE3D_27D4_EB4F);
    for (int w = 0; w < 8; w++) begin
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      data[64*w +: 64] = mixed ^ (mixed >> 31);
    end
    return data;
  endfunction

  typedef struct {
    int unsigned serial;
    longint accepted;
  } copy_t;

  class writeback;
    logic [31:0] page;
    int number;
    longint issued;
    longint accepted;
    longint due;
    int unsigned read_copy [256];
    longint cut_low [256];
    longint cut_high [256];
    longint taken_at [256];
    longint left_at [256];
    longint offered_at [256];
    longint last_low;
    longint last_high;
    int codewords;
    bit faulted;

    function new(logic [31:0] page, int number, longint issued);
      this.page = page;
      this.number = number;
      this.issued = issued;
      accepted = -1;
      due = -1;
      last_low = 0;
      last_high = 0;
      codewords = 0;
      faulted = 0;
      for (int o = 0; o < 256; o++) begin
        read_copy[o] = 0;
        cut_low[o] = 0;
        cut_high[o] = 64'h3FFF_FFFF_FFFF_FFFF;
        taken_at[o] = -1;
        left_at[o] = -1;
        offered_at[o] = -1;
      end
    endfunction
  endclass

endpackage
