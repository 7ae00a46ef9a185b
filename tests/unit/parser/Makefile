# ----------------------------------------------------------------------------
# Makefile : parser smoke test
# ----------------------------------------------------------------------------
ROOT  := $(abspath ../../..)
BUILD ?= /var/cache/memmingen-vtep/build/parser/tb

SOURCES := $(ROOT)/rtl/vtep_pkg.sv \
           $(ROOT)/rtl/generated/vtep_hash_pkg.sv \
           $(ROOT)/rtl/parser/late_checks.sv \
           $(ROOT)/rtl/parser/decap_parser.sv \
           $(ROOT)/tests/unit/parser/tb_decap_parser.sv

.PHONY: test clean

test: $(BUILD)/tb_decap_parser
	$(BUILD)/tb_decap_parser

$(BUILD)/tb_decap_parser: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_decap_parser --Mdir $(BUILD)/obj -o $@ $(SOURCES)

clean:
	rm -rf $(BUILD)

# each planted fault in a copy of the parser must fail the smoke test
.PHONY: mutants
mutants:
	BUILD=$(BUILD) ROOT=$(ROOT) sh $(ROOT)/tests/unit/parser/mutants.sh

# LUT levels in front of every flip-flop of the parser alone
.PHONY: depth
depth:
	mkdir -p $(BUILD)/depth
	yosys -q -l $(BUILD)/depth/synth.log -p " \
	  read_slang -D SYNTHESIS -D OUT_OF_CONTEXT $(ROOT)/rtl/vtep_pkg.sv \
	    $(ROOT)/rtl/generated/vtep_hash_pkg.sv $(ROOT)/rtl/parser/late_checks.sv \
	    $(ROOT)/rtl/parser/decap_parser.sv --top decap_parser; \
	  hierarchy -top decap_parser; \
	  proc; \
	  setattr -set keep 1 w:* a:keep %i %ci1:+\$$dff,\$$adff[Q] c:* %i; \
	  synth_ecp5 -top decap_parser -nowidelut -json $(BUILD)/depth/decap_parser.json"
	python3 $(ROOT)/tests/unit/parser/lut_depth.py $(BUILD)/depth/decap_parser.json
