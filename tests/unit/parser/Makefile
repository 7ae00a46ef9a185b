# ----------------------------------------------------------------------------
# Makefile : parser smoke test
# ----------------------------------------------------------------------------
ROOT  := $(abspath ../../..)
BUILD ?= /var/cache/memmingen-vtep/build/parser/tb

SOURCES := $(ROOT)/rtl/vtep_pkg.sv \
           $(ROOT)/rtl/generated/vtep_hash_pkg.sv \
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
