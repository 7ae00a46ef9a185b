# ----------------------------------------------------------------------------
# Makefile : build, test and implementation entry points
# ----------------------------------------------------------------------------
BUILD    ?= build
PYTHON   ?= python3
JOBS     ?= $(shell nproc)

RTL_PKGS := rtl/vtep_pkg.sv rtl/generated/vtep_hash_pkg.sv
RTL      := $(RTL_PKGS) $(filter-out $(RTL_PKGS),$(sort $(shell find rtl -name '*.sv')))

.PHONY: all test generated docs pins lint model-test unit tb tb-test mutation synth \
        pack model full ooc netlist timing-checks clean

all: test

# ============================================================================
# Continuous integration
# ============================================================================
test:
	sh scripts/test_all.sh $(abspath $(BUILD)) $(PYTHON)

generated:
	$(PYTHON) scripts/check_generated.py

docs:
	$(PYTHON) scripts/check_docs.py
	$(PYTHON) tests/docs/check_register_map.py

pins:
	$(PYTHON) tests/pins/check_pin_plan.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --timing \
	  --top-module vtep_top flow/lint.vlt $(RTL)

model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

unit:
	$(PYTHON) scripts/run_unit_tests.py --build $(BUILD)/unit

tb:
	$(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb

tb-test:
	$(MAKE) -C tb test -j$(JOBS) BUILD=$(abspath $(BUILD))/tb

mutation:
	$(PYTHON) scripts/mutation.py run --build $(BUILD)/mutation

timing-checks:
	sh tests/timing/run.sh $(BUILD)/timing $(PYTHON)

# ============================================================================
# Implementation
# ============================================================================
synth:
	$(PYTHON) scripts/stage.py $(BUILD)/synth/.stamp $(RTL) flow/synth.sh -- \
	  sh flow/synth.sh $(BUILD)/synth $(RTL)
	$(PYTHON) scripts/utilisation.py $(BUILD)/synth/stat.txt

pack: synth
	sh flow/pack.sh $(BUILD)/synth

# full-size place and route on four seeds, outside CI; the crossing report,
# hold check and I/O figures are taken on the committed seed
SEED1 := $(BUILD)/pnr/seed1

full: synth
	$(PYTHON) scripts/stage.py $(BUILD)/pnr/.stamp $(BUILD)/synth/vtep_top.json \
	  constraints/vtep.lpf flow/pnr.sh flow/floorplan.py -- sh flow/pnr.sh $(BUILD)/synth $(BUILD)/pnr
	$(PYTHON) scripts/run_record.py $(BUILD)/pnr > $(BUILD)/pnr/record.md
	$(PYTHON) scripts/placement_png.py $(BUILD)/pnr/seed1/routed.json $(BUILD)/pnr/placement.png
	status=0; \
	$(PYTHON) scripts/check_kept.py $(BUILD)/synth/vtep_top.json || status=1; \
	$(PYTHON) scripts/crossing_report.py $(SEED1)/routed.json $(SEED1)/vtep_top.sdf \
	  --report $(SEED1)/crossings.txt || status=1; \
	$(PYTHON) scripts/hold_check.py $(SEED1)/vtep_top.sdf --report $(SEED1)/hold.txt || status=1; \
	$(PYTHON) scripts/hold_check.py $(SEED1)/vtep_top.sdf --io $(SEED1)/routed.json \
	  --report $(SEED1)/io_figures.txt || status=1; \
	$(PYTHON) scripts/timing_report.py $(BUILD)/pnr || status=1; \
	exit $$status

ooc:
	sh flow/ooc.sh $(BUILD)/ooc $(RTL)

# gate-level four-state run and smoke test on a netlist of their own
netlist:
	$(MAKE) -C tests/netlist fourstate BUILD=$(abspath $(BUILD))/netlist
	$(MAKE) -C tests/netlist smoke BUILD=$(abspath $(BUILD))/netlist

# ============================================================================
# Model checking, outside CI
# ============================================================================
model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/unit $(BUILD)/tb $(BUILD)/model
