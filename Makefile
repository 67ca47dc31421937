# Limay-PCE build and check targets

SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_CONFIG := signoff/limay_pce.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci model-test cases docs lint unit bench mutants coverage early check-floorplan signoff signoff-checks clean

all: place

-include flow/flow.mk
include flow/views.mk
include scripts/scripts.mk
include tests/scan/scan.mk

# reference model
model-test:
	python3 model/test_limay_model.py

cases:
	python3 tests/gen_cases.py

# documents
docs:
	mkdir -p build/doc
	for f in doc/*.rst; do python3 -m docutils --halt=warning "$$f" "build/doc/$$(basename $$f .rst).html" || exit 1; done

# rtl
# the kit's clock gate stands as an empty box, as in synthesis
lint:
	mkdir -p build/lint
	echo 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule' > build/lint/kit_cells.sv
	verilator --lint-only -Wall -Wno-MULTITOP --top-module limay_pce scripts/lint.vlt build/lint/kit_cells.sv $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') rtl/models/*.sv

# unit benches, each in its own folder under build/
unit:
	OUT=build/unit_control sh tests/unit/control/run.sh
	OUT=build/unit_mapping sh tests/unit/mapping/run.sh
	$(MAKE) -C tests/unit/compute run
	OUT=build/unit_acceptance sh tests/unit/acceptance/run.sh
	OUT=build/unit_reset sh tests/unit/reset/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# the level from its sources to GDS, then the own scripts and the full sign-off (outside CI)
signoff:
	$(MAKE) flow-all
	$(MAKE) signoff-checks

# the own scripts and the full sign-off on the layout as built
signoff-checks:
	scripts/signoff_checks.sh

clean:
	rm -rf build/*

ci:
	bash scripts/ci.sh
