# shift-mode flush of the stitched scan chains

SCAN_NETLIST ?=
SCAN_BROKEN_CASES = cut_link swapped_ports plain_flop stray_flop shift_enable_low gate_enable_low

.PHONY: scan-flush scan-flush-test

scan-flush:
	scripts/scan_flush.sh $(SCAN_NETLIST)

# the good case must pass and every broken case must fail in the flush itself
scan-flush-test:
	mkdir -p build/scan/cases
	scripts/scan_flush.sh tests/cases/scan/good.v
	for fault in $(SCAN_BROKEN_CASES); do \
	  if scripts/scan_flush.sh tests/cases/scan/$$fault.v > build/scan/cases/$$fault.log 2>&1; then \
	    echo "scan-flush passed the broken case $$fault"; exit 1; \
	  fi; \
	  grep -q '^SCAN FLUSH FAIL' build/scan/cases/$$fault.log || { echo "scan-flush broke down on $$fault"; exit 1; }; \
	  echo "$$fault: $$(grep -m1 -E '^FAIL|mismatches [1-9]|unknown [1-9]' build/scan/cases/$$fault.log)"; \
	done
