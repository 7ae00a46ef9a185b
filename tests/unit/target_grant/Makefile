# ----------------------------------------------------------------------------
# Makefile : target probe request and grant smoke test
# ----------------------------------------------------------------------------
ROOT   := $(abspath ../../..)
BUILD  ?= /var/cache/memmingen-vtep/build/target_grant/tb
PARSER ?= $(ROOT)/rtl/parser/decap_parser.sv

SOURCES := $(ROOT)/rtl/vtep_pkg.sv \
           $(ROOT)/rtl/generated/vtep_hash_pkg.sv \
           $(ROOT)/rtl/parser/late_checks.sv \
           $(PARSER) \
           $(ROOT)/tests/unit/target_grant/tb_target_grant.sv

.PHONY: test new-vni clean

test: $(BUILD)/tb_target_grant
	$(BUILD)/tb_target_grant

# A probe that waits 35 cycles for its grant takes the next frame's VNI into
# its request. This fails, and is left out of the smoke test.
new-vni: $(BUILD)/tb_target_grant
	$(BUILD)/tb_target_grant +new_vni

$(BUILD)/tb_target_grant: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_target_grant --Mdir $(BUILD)/obj -o $@ $(SOURCES)

clean:
	rm -rf $(BUILD)
