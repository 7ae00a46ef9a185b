# ----------------------------------------------------------------------------
# Makefile : RGMII port smoke test and unit builds
# ----------------------------------------------------------------------------
ROOT     := $(abspath ../../..)
BUILD    ?= /var/cache/memmingen-vtep/build/mac
RTL      := $(ROOT)/rtl/vtep_pkg.sv $(ROOT)/rtl/generated/vtep_hash_pkg.sv \
            $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/clock/*.sv) \
            $(wildcard $(ROOT)/rtl/mac/*.sv)
TB       := phy_model.sv tb_rgmii_port.sv
VFLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -O2 --top-module tb_rgmii_port

.PHONY: test lint clean

test:
	mkdir -p $(BUILD)/obj_tb
	yosys -q -l $(BUILD)/levels.log -p "read_slang -D SYNTHESIS -D OUT_OF_CONTEXT $(RTL) --top rgmii_port; \
	  synth_ecp5 -top rgmii_port -nowidelut -json $(BUILD)/rgmii_port_levels.json" > /dev/null
	python3 lut_levels.py $(BUILD)/rgmii_port_levels.json
	sh delay_pnr.sh $(BUILD)/delay
	verilator $(VFLAGS) --Mdir $(BUILD)/obj_tb $(RTL) $(TB) > $(BUILD)/verilate.log 2>&1 \
	  || (cat $(BUILD)/verilate.log; exit 1)
	$(BUILD)/obj_tb/Vtb_rgmii_port

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps lint.vlt $(RTL) --top-module rgmii_port
	verilator --lint-only -Wall --timing --timescale 1ns/1ps lint.vlt $(RTL) --top-module clock_reset

clean:
	rm -rf $(BUILD)/obj_tb
