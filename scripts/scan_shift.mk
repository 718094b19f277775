.PHONY: scan-shift scan-shift-fails

SCAN_DATABASE ?= $(OUT)/6_place.odb
SCAN_CHAIN_FILE = $(wildcard $(dir $(SCAN_DATABASE))scan_chains.txt)
SCAN_SHIFT = openroad -no_init -no_splash -exit -python scripts/scan_shift.py --database $(SCAN_DATABASE)

scan-shift: $(SCAN_DATABASE)
	$(SCAN_SHIFT) $(if $(SCAN_CHAIN_FILE),--chains $(SCAN_CHAIN_FILE)) --out build/scan

# the check must reject a netlist in which chain 12 skips one flop
scan-shift-fails: $(SCAN_DATABASE)
	mkdir -p build/scan/broken
	if $(SCAN_SHIFT) --break 12 --out build/scan/broken > build/scan/broken/scan_shift.log 2>&1; then \
	  echo "scan-shift passed a chain that skips a flop"; exit 1; fi
	grep -q "^chain 12 .*FAIL: scan_out\[12\] follows scan_in\[12\] after" build/scan/broken/scan_shift.log
	test "$$(grep -c '^chain .*FAIL: ' build/scan/broken/scan_shift.log)" -eq 1
	@echo "scan-shift rejects a chain that skips a flop"
