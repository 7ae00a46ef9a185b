# ----------------------------------------------------------------------------
# Makefile : four-state and smoke runs on the synthesized netlist
# ----------------------------------------------------------------------------
HERE     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(HERE)/../..)
BUILD    ?= $(ROOT)/build/netlist
RTL_DIR  ?= $(ROOT)/rtl
IVERILOG ?= iverilog
VVP      ?= vvp
PLUSARGS ?=

override BUILD   := $(abspath $(BUILD))
override RTL_DIR := $(abspath $(RTL_DIR))

# The port-up qualification time is cut from 1 ms to 1 us of good clock and
# link, and the PHY reset width from 10 ms to 400 ns, so the ports come up
# within the smoke run. No other parameter differs from the production image.
PORT_UP_CYCLES   ?= 100
PHY_RESET_CYCLES ?= 10

RTL_PKGS := $(RTL_DIR)/vtep_pkg.sv $(RTL_DIR)/generated/vtep_hash_pkg.sv
RTL      := $(RTL_PKGS) $(filter-out $(RTL_PKGS),$(sort $(shell find $(RTL_DIR) -name '*.sv')))
DATDIR   := $(shell yosys-config --datdir 2>/dev/null)

NETLIST  := $(BUILD)/vtep_top_netlist.v
CELLS    := $(BUILD)/cells/cells_sim.v
BENCH    := $(HERE)/netlist_bench.sv $(HERE)/ecp5_models.v

# The generic cell library supplies $_TBUF_, the tristate of qspi_io
SIMCELLS := $(DATDIR)/simcells.v
IVFLAGS  := -g2012 -DNO_INCLUDES -I $(BUILD)/cells -I $(DATDIR)/ecp5

.PHONY: all fourstate smoke netlist clean FORCE

all: fourstate smoke

# ============================================================================
# Entry points
# ============================================================================
# A build failure still ends with a summary line.
fourstate:
	@$(MAKE) -f $(HERE)/Makefile --no-print-directory $(BUILD)/fourstate.vvp || \
	  { echo "FAIL build of the four-state bench"; echo "0 passed, 1 failed"; exit 1; }
	@sh $(HERE)/run_sim.sh $(BUILD)/fourstate.log $(VVP) -n $(BUILD)/fourstate.vvp $(PLUSARGS)

smoke:
	@$(MAKE) -f $(HERE)/Makefile --no-print-directory $(BUILD)/smoke.vvp || \
	  { echo "FAIL build of the smoke bench"; echo "0 passed, 1 failed"; exit 1; }
	@sh $(HERE)/run_sim.sh $(BUILD)/smoke.log $(VVP) -n $(BUILD)/smoke.vvp $(PLUSARGS)

netlist: $(NETLIST)

# ============================================================================
# Netlist
# ============================================================================
# The script is rewritten only when its text changes, so a new or removed
# RTL file or another parameter also starts a new synthesis.
SYNTH_SCRIPT := read_slang -D SYNTHESIS -G PORT_UP_CYCLES=$(PORT_UP_CYCLES) \
                -G PHY_RESET_CYCLES=$(PHY_RESET_CYCLES) $(RTL) --top vtep_top; \
                synth_ecp5 -top vtep_top; \
                tee -q -o $(BUILD)/stat.txt stat; \
                write_verilog -noattr $(NETLIST).tmp

$(BUILD)/synth.ys: FORCE
	@mkdir -p $(BUILD)
	@echo '$(SYNTH_SCRIPT)' | cmp -s - $@ || echo '$(SYNTH_SCRIPT)' > $@

# The netlist takes the time at which synthesis started, so an RTL edit made
# while yosys runs still starts the next synthesis.
$(NETLIST): $(BUILD)/synth.ys $(RTL)
	@test -n "$(DATDIR)" || { echo "yosys-config not found"; exit 1; }
	touch $(BUILD)/synth.start
	cd $(BUILD) && TMPDIR=/tmp yosys -q -l $(BUILD)/synth.log -s $(BUILD)/synth.ys
	mv $(NETLIST).tmp $@
	touch -r $(BUILD)/synth.start $@

# ============================================================================
# Cell models
# ============================================================================
# Build copies of the installed library, read before it on the include path.
# The empty black boxes (DP16KD) and TRELLIS_FF are taken out so that the
# models in ecp5_models.v take their place.
$(CELLS): $(DATDIR)/ecp5/cells_sim.v $(DATDIR)/ecp5/common_sim.vh
	@mkdir -p $(BUILD)/cells
	sed '/^(\* blackbox \*)$$/,/^endmodule/d' $(DATDIR)/ecp5/cells_sim.v > $@
	sed '/^module TRELLIS_FF(/,/^endmodule/d' $(DATDIR)/ecp5/common_sim.vh > $(BUILD)/cells/common_sim.vh
	@! grep -q 'blackbox' $@ || { echo "black box left in $@"; exit 1; }
	@! grep -q 'module TRELLIS_FF' $(BUILD)/cells/common_sim.vh || { echo "TRELLIS_FF left"; exit 1; }
	@grep -q 'module TRELLIS_FF' $(DATDIR)/ecp5/common_sim.vh || { echo "TRELLIS_FF not found"; exit 1; }

# ============================================================================
# Benches
# ============================================================================
$(BUILD)/fourstate.vvp: $(HERE)/fourstate_tb.sv $(BENCH) $(CELLS) $(NETLIST)
	$(IVERILOG) $(IVFLAGS) -DPOWER_UP_X -s fourstate_tb -o $@ $(HERE)/fourstate_tb.sv $(BENCH) $(CELLS) $(SIMCELLS) $(NETLIST)

$(BUILD)/smoke.vvp: $(HERE)/smoke_tb.sv $(BENCH) $(CELLS) $(NETLIST)
	$(IVERILOG) $(IVFLAGS) -s smoke_tb -o $@ $(HERE)/smoke_tb.sv $(BENCH) $(CELLS) $(SIMCELLS) $(NETLIST)

clean:
	rm -rf $(BUILD)

FORCE:
