import argparse
import pathlib
import random
import sys

FIELD_BITS = 14
FIELD_ORDER = (1 << FIELD_BITS) - 1
PRIMITIVE_POLYNOMIAL = (1 << 14) | (1 << 10) | (1 << 6) | (1 << 1) | 1
CORRECTABLE = 24
PARITY_BITS = 336
PARITY_BYTES = 48
DATA_BYTES = 1024
MESSAGE_BITS = DATA_BYTES * 8
LINE_BYTES = 64
LINES_PER_PAGE = 256
LINES_PER_CODEWORD = 16
CODEWORDS_PER_PAGE = 16
BEAT_BYTES = 16
BEATS_PER_CODEWORD = (DATA_BYTES + PARITY_BYTES) // BEAT_BYTES
KAT_SEED = 1
KAT_CODEWORDS = 4


class GaloisField:
    def __init__(self, polynomial=PRIMITIVE_POLYNOMIAL, bits=FIELD_BITS):
        self.order = (1 << bits) - 1
        self.exp = [0] * (2 * self.order)
        self.log = [-1] * (self.order + 1)
        value = 1
        for power in range(self.order):
            if self.log[value] != -1:
                raise ValueError("polynomial is not primitive")
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value >> bits:
                value ^= polynomial
        if value != 1:
            raise ValueError("polynomial is not primitive")
        for power in range(self.order, 2 * self.order):
            self.exp[power] = self.exp[power - self.order]

    def multiply(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def power_of_alpha(self, power):
        return self.exp[power % self.order]


def cyclotomic_coset(power, order=FIELD_ORDER):
    coset = []
    member = power % order
    while member not in coset:
        coset.append(member)
        member = (member * 2) % order
    return coset


def minimal_polynomial(field, power):
    # coefficients in GF(2^14), lowest degree first
    coefficients = [1]
    for member in cyclotomic_coset(power, field.order):
        root = field.power_of_alpha(member)
        product = [0] * (len(coefficients) + 1)
        for degree, coefficient in enumerate(coefficients):
            product[degree + 1] ^= coefficient
            product[degree] ^= field.multiply(coefficient, root)
        coefficients = product
    if any(coefficient not in (0, 1) for coefficient in coefficients):
        raise ValueError(f"minimal polynomial of alpha^{power} is not binary")
    return sum(1 << degree for degree, coefficient in enumerate(coefficients) if coefficient)


def carryless_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def generator_polynomial(field, correctable=CORRECTABLE):
    generator = 1
    seen = set()
    for power in range(1, 2 * correctable):
        coset = frozenset(cyclotomic_coset(power, field.order))
        if coset in seen:
            continue
        seen.add(coset)
        generator = carryless_multiply(generator, minimal_polynomial(field, power))
    return generator


def message_bits(data):
    if len(data) != DATA_BYTES:
        raise ValueError(f"a codeword carries {DATA_BYTES} data bytes, not {len(data)}")
    return [(data[index // 8] >> (index % 8)) & 1 for index in range(MESSAGE_BITS)]


class BchEncoder:
    def __init__(self, field=None, generator=None):
        self.field = field or GaloisField()
        self.generator = generator if generator is not None else generator_polynomial(self.field)
        self.degree = self.generator.bit_length() - 1

    def parity_bits(self, data):
        # bit-serial division, message bit 0 first, as the lanes shift it
        mask = (1 << self.degree) - 1
        feedback_taps = self.generator & mask
        state = 0
        for bit in message_bits(data):
            feedback = bit ^ (state >> (self.degree - 1))
            state = (state << 1) & mask
            if feedback:
                state ^= feedback_taps
        return [(state >> (self.degree - 1 - index)) & 1 for index in range(self.degree)]

    def parity_by_division(self, data):
        message = 0
        for index, bit in enumerate(message_bits(data)):
            message |= bit << (MESSAGE_BITS - 1 - index)
        remainder = message << self.degree
        for degree in range(remainder.bit_length() - 1, self.degree - 1, -1):
            if (remainder >> degree) & 1:
                remainder ^= self.generator << (degree - self.degree)
        return [(remainder >> (self.degree - 1 - index)) & 1 for index in range(self.degree)]

    def parity_bytes(self, data):
        bits = self.parity_bits(data)
        parity = bytearray(PARITY_BYTES)
        for index, bit in enumerate(bits):
            parity[index // 8] |= bit << (index % 8)
        return bytes(parity)

    def codeword_degrees(self, data, parity):
        degrees = []
        for index, bit in enumerate(message_bits(data)):
            if bit:
                degrees.append(MESSAGE_BITS - 1 - index + PARITY_BITS)
        for index in range(PARITY_BITS):
            if (parity[index // 8] >> (index % 8)) & 1:
                degrees.append(PARITY_BITS - 1 - index)
        return degrees

    def syndromes(self, degrees):
        results = []
        for power in range(1, 2 * CORRECTABLE + 1):
            value = 0
            for degree in degrees:
                value ^= self.field.power_of_alpha(power * degree)
            results.append(value)
        return results


def codeword_beats(data, parity):
    stream = bytes(data) + bytes(parity)
    if len(stream) != BEATS_PER_CODEWORD * BEAT_BYTES:
        raise ValueError("codeword is not 67 beats")
    return [int.from_bytes(stream[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)], "little")
            for beat in range(BEATS_PER_CODEWORD)]


def encode_codeword(encoder, data):
    return codeword_beats(data, encoder.parity_bytes(data))


def readback_beats(lines, codeword):
    beats = []
    for line in lines[codeword * LINES_PER_CODEWORD:(codeword + 1) * LINES_PER_CODEWORD]:
        beats.append(int.from_bytes(line[:32], "little"))
        beats.append(int.from_bytes(line[32:], "little"))
    return beats


def merge_lines(readback, accepted, carried=None):
    # accepted lines come as (offset, data) in acceptance order
    if len(readback) != LINES_PER_PAGE:
        raise ValueError("read-back must hold 256 lines")
    if carried is None:
        carried = [True] * len(accepted)
    if len(carried) != len(accepted):
        raise ValueError("one carried flag per accepted line")

    lines = [bytes(line) for line in readback]
    late = []
    late_seen = set()
    for (offset, data), taken in zip(accepted, carried):
        if not 0 <= offset < LINES_PER_PAGE or len(data) != LINE_BYTES:
            raise ValueError(f"bad line at offset {offset}")
        if taken:
            if offset in late_seen:
                raise ValueError(f"offset {offset}: a line is carried after a late copy of it")
            lines[offset] = bytes(data)
        else:
            late_seen.add(offset)
            late.append((offset, bytes(data)))
    return lines, late


def page_codewords(encoder, lines):
    codewords = []
    for codeword in range(CODEWORDS_PER_PAGE):
        first = codeword * LINES_PER_CODEWORD
        data = b"".join(lines[first:first + LINES_PER_CODEWORD])
        codewords.append(encode_codeword(encoder, data))
    return codewords


def write_back(encoder, page, readback, accepted, carried=None):
    # accepted holds lines up to the last directory read, since later ones never flag a rewrite
    lines, late = merge_lines(readback, accepted, carried)
    return {
        "page": page,
        "die": page & 0xF,
        "lines": lines,
        "codewords": page_codewords(encoder, lines),
        "late": late,
        "rewrite": bool(late),
    }


def carried_by_cut(accepted_cycle, merge_read_cycle):
    # a line is read at t+2, written at t+4 and seen by a merge read from t+3
    return merge_read_cycle >= accepted_cycle + 3


def kat_data(seed=KAT_SEED, count=KAT_CODEWORDS):
    generator = random.Random(seed)
    return [generator.randbytes(DATA_BYTES) for _ in range(count)]


def generator_text(encoder):
    lines = ["// generated by model/wbp_model.py vectors: coefficient of x^k of g(x) on line k"]
    lines += [str((encoder.generator >> degree) & 1) for degree in range(encoder.degree + 1)]
    return "\n".join(lines) + "\n"


def kat_text(encoder):
    lines = [f"// generated by model/wbp_model.py vectors: {KAT_CODEWORDS} codewords of "
             f"{BEATS_PER_CODEWORD} cw_data beats, data from seed {KAT_SEED}"]
    for data in kat_data():
        lines += [f"{beat:032x}" for beat in encode_codeword(encoder, data)]
    return "\n".join(lines) + "\n"


def write_vectors(encoder, directory):
    directory = pathlib.Path(directory)
    (directory / "bch_generator.txt").write_text(generator_text(encoder))
    (directory / "bch_kat.hex").write_text(kat_text(encoder))


class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, condition, detail=""):
        if condition:
            print(f"pass {name}")
        else:
            self.failures += 1
            print(f"FAIL {name} {detail}".rstrip())


def flip_degrees(degrees, positions):
    flipped = set(degrees)
    for position in positions:
        flipped ^= {position}
    return sorted(flipped)


def run_self_test(corrupt_generator, cases_directory):
    test = SelfTest()
    field = GaloisField()
    generator = generator_polynomial(field)

    test.check("generator degree 336", generator.bit_length() - 1 == PARITY_BITS,
               f"degree {generator.bit_length() - 1}")
    cosets = {frozenset(cyclotomic_coset(power)) for power in range(1, 2 * CORRECTABLE, 2)}
    test.check("24 distinct cosets of 14 powers", len(cosets) == 24 and all(len(coset) == 14 for coset in cosets))

    if corrupt_generator:
        generator ^= 1 << 100
        print("generator corrupted at x^100")
    encoder = BchEncoder(field, generator)

    terms = [degree for degree in range(encoder.degree + 1) if (generator >> degree) & 1]
    test.check("generator roots alpha^1..alpha^48", not any(encoder.syndromes(terms)))

    generator_random = random.Random(7)
    patterns = [bytes(DATA_BYTES), bytes([0xFF]) * DATA_BYTES] + [
        generator_random.randbytes(DATA_BYTES) for _ in range(3)]
    for number, data in enumerate(patterns):
        parity = encoder.parity_bytes(data)
        division = encoder.parity_by_division(data)
        test.check(f"codeword {number} shift register matches division",
                   encoder.parity_bits(data) == division)
        test.check(f"codeword {number} parity bytes 42..47 zero", parity[42:] == bytes(6))
        degrees = encoder.codeword_degrees(data, parity)
        test.check(f"codeword {number} syndromes S1..S48 zero", not any(encoder.syndromes(degrees)))

    data = patterns[2]
    degrees = encoder.codeword_degrees(data, encoder.parity_bytes(data))
    length = MESSAGE_BITS + PARITY_BITS
    for position in (0, PARITY_BITS - 1, PARITY_BITS, length - 1):
        syndromes = encoder.syndromes(flip_degrees(degrees, [position]))
        test.check(f"one error at x^{position} seen", any(syndromes))
    for count in (2, 12, 24):
        positions = generator_random.sample(range(length), count)
        syndromes = encoder.syndromes(flip_degrees(degrees, positions))
        test.check(f"{count} errors seen", any(syndromes))

    beats = encode_codeword(encoder, data)
    test.check("67 beats of 128 bits", len(beats) == 67 and all(beat >> 128 == 0 for beat in beats))
    test.check("byte 0 in cw_data[7:0]", beats[0] & 0xFF == data[0] and beats[63] >> 120 == data[1023])

    readback = [bytes([offset & 0xFF]) * LINE_BYTES for offset in range(LINES_PER_PAGE)]
    first = bytes([0xA1]) * LINE_BYTES
    second = bytes([0xA2]) * LINE_BYTES
    third = bytes([0xA3]) * LINE_BYTES
    accepted = [(17, first), (17, second), (200, first), (200, third)]
    result = write_back(encoder, 0x12345, readback, accepted, [True, True, True, False])
    test.check("newest carried copy wins", result["lines"][17] == second)
    test.check("late line leaves the older copy", result["lines"][200] == first)
    test.check("untouched line is read-back", result["lines"][5] == readback[5])
    test.check("late line flags rewrite", result["rewrite"] and result["late"] == [(200, third)])
    test.check("die is page[3:0]", result["die"] == 5)
    codeword1 = result["codewords"][1]
    test.check("line 17 in codeword 1 beats 4..7",
               all(codeword1[beat] == int.from_bytes(second[:16], "little") for beat in range(4, 8)))
    beats = readback_beats(readback, 2)
    test.check("read-back beat 2L+1 is bytes 32..63 of line L",
               len(beats) == 32 and beats[3] == int.from_bytes(readback[33][32:], "little"))
    try:
        merge_lines(readback, [(3, first), (3, second)], [False, True])
        test.check("carried copy after a late one refused", False)
    except ValueError:
        test.check("carried copy after a late one refused", True)
    test.check("cut at m-3 carried, m-1 late",
               carried_by_cut(100, 103) and not carried_by_cut(100, 101))

    cases = pathlib.Path(cases_directory)
    expected = {"bch_generator.txt": generator_text(encoder), "bch_kat.hex": kat_text(encoder)}
    for name, text in expected.items():
        path = cases / name
        test.check(f"{name} up to date", path.is_file() and path.read_text() == text)

    print(f"{test.failures} failures")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Batik-WBP reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    test_parser = commands.add_parser("test")
    test_parser.add_argument("--corrupt-generator", action="store_true")
    test_parser.add_argument("--cases", default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    vectors_parser = commands.add_parser("vectors")
    vectors_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "test":
        return 0 if run_self_test(arguments.corrupt_generator, arguments.cases) else 1

    encoder = BchEncoder()
    if encoder.degree != PARITY_BITS:
        print(f"generator degree {encoder.degree}, expected {PARITY_BITS}")
        return 1
    write_vectors(encoder, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
