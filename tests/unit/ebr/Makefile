# ----------------------------------------------------------------------------
# Makefile : ebr_ram netlist test and its planted fault
# ----------------------------------------------------------------------------
HERE     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(HERE)/../../..)
BUILD    ?= $(ROOT)/build/unit/ebr
IVERILOG ?= iverilog
VVP      ?= vvp

override BUILD := $(abspath $(BUILD))

DATDIR  := $(shell yosys-config --datdir 2>/dev/null)
RAM     := $(ROOT)/rtl/common/ebr_ram.sv
CELLS   := $(ROOT)/rtl/clock/ecp5_cells.sv
MODELS  := $(ROOT)/tests/netlist/ecp5_models.v
SHAPES  := $(HERE)/ebr_shapes.sv
BENCH   := $(HERE)/tb_ebr_ram.sv
IVFLAGS := -g2012 -DNO_INCLUDES -I $(BUILD)/cells -I $(DATDIR)/ecp5

# DP16KD per shape: 64 x 1536 in 2 x 3 tiles of 36 bits, 36 x 512 between
# two clocks in two of 18 bits, then one tile each.
EXPECTED := 6 2 1 1 1 1

.PHONY: test clean

# ============================================================================
# Entry point
# ============================================================================
# Checks: the DP16KD count of each shape, the comparison of each shape, and
# the planted fault caught in every shape.  A build failure counts as a
# failed check.
test:
	@mkdir -p $(BUILD); passed=0; failed=0; \
	if $(MAKE) -f $(HERE)/Makefile --no-print-directory $(BUILD)/good/tiles.txt $(BUILD)/good/sim.vvp \
	     > $(BUILD)/build.log 2>&1; then \
	  shape=0; \
	  for expected in $(EXPECTED); do \
	    found=$$(grep -c "u_shape$$shape\." $(BUILD)/good/tiles.txt); \
	    if [ "$$found" = "$$expected" ]; then \
	      echo "PASS shape $$shape: $$found DP16KD"; passed=$$((passed + 1)); \
	    else \
	      echo "FAIL shape $$shape: $$found DP16KD, expected $$expected"; failed=$$((failed + 1)); \
	    fi; \
	    shape=$$((shape + 1)); \
	  done; \
	  sh $(ROOT)/tests/netlist/run_sim.sh $(BUILD)/good/sim.log $(VVP) -n $(BUILD)/good/sim.vvp \
	    > $(BUILD)/good/run.txt; \
	  cat $(BUILD)/good/run.txt; \
	  summary=$$(tail -n 1 $(BUILD)/good/run.txt); \
	  passed=$$((passed + $$(echo "$$summary" | cut -d' ' -f1))); \
	  failed=$$((failed + $$(echo "$$summary" | cut -d' ' -f3))); \
	else \
	  tail -n 20 $(BUILD)/build.log; echo "FAIL build of the netlist test"; failed=$$((failed + 1)); \
	fi; \
	if $(MAKE) -f $(HERE)/Makefile --no-print-directory $(BUILD)/fault/sim.vvp \
	     > $(BUILD)/fault.log 2>&1 \
	   && $(VVP) -n $(BUILD)/fault/sim.vvp > $(BUILD)/fault/sim.log 2>&1 \
	   && grep -qx '0 passed, 6 failed' $(BUILD)/fault/sim.log; then \
	  echo "PASS planted fault (DIA0 and DIA1 swapped) caught"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL planted fault (DIA0 and DIA1 swapped) not caught, see $(BUILD)/fault"; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Netlists
# ============================================================================
# The planted fault swaps two write data bits of every tile, in a copy.
$(BUILD)/fault/ebr_ram.sv: $(RAM)
	@mkdir -p $(@D)
	sed 's/\.DIA0 (data_in\[0\]), \.DIA1 (data_in\[1\])/.DIA0 (data_in[1]), .DIA1 (data_in[0])/' $< > $@
	@test $$(grep -c 'DIA0 (data_in\[1\]), .DIA1 (data_in\[0\])' $@) -eq 2 || { echo "fault not planted"; exit 1; }

$(BUILD)/good/ebr_ram.sv: $(RAM)
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/%/netlist.v $(BUILD)/%/tiles.txt: $(BUILD)/%/ebr_ram.sv $(SHAPES) $(CELLS)
	@test -n "$(DATDIR)" || { echo "yosys-config not found"; exit 1; }
	cd $(BUILD)/$* && yosys -q -l synth.log -p "\
	  read_slang -D SYNTHESIS $(CELLS) $(BUILD)/$*/ebr_ram.sv $(SHAPES) --top ebr_shapes; \
	  synth_ecp5 -nowidelut -top ebr_shapes; \
	  rename ebr_shapes ebr_shapes_netlist; \
	  tee -q -o tiles.txt select -list t:DP16KD; \
	  write_verilog -noattr netlist.v"

# ============================================================================
# Cell models and benches
# ============================================================================
# Copies of the installed library without its black boxes and TRELLIS_FF,
# so that the models in ecp5_models.v take their place.
$(BUILD)/cells/cells_sim.v: $(DATDIR)/ecp5/cells_sim.v $(DATDIR)/ecp5/common_sim.vh
	@mkdir -p $(@D)
	sed '/^(\* blackbox \*)$$/,/^endmodule/d' $(DATDIR)/ecp5/cells_sim.v > $@
	sed '/^module TRELLIS_FF(/,/^endmodule/d' $(DATDIR)/ecp5/common_sim.vh > $(@D)/common_sim.vh
	@! grep -q 'blackbox' $@ || { echo "black box left in $@"; exit 1; }
	@! grep -q 'module TRELLIS_FF' $(@D)/common_sim.vh || { echo "TRELLIS_FF left"; exit 1; }

# The behavioural model is always the unchanged ebr_ram, compiled without
# SYNTHESIS.
$(BUILD)/%/sim.vvp: $(BUILD)/%/netlist.v $(BUILD)/cells/cells_sim.v $(BENCH) $(SHAPES) $(RAM) $(MODELS)
	$(IVERILOG) $(IVFLAGS) -s tb_ebr_ram -o $@ $(BENCH) $(SHAPES) $(RAM) \
	  $(MODELS) $(BUILD)/cells/cells_sim.v $(BUILD)/$*/netlist.v

clean:
	rm -rf $(BUILD)
