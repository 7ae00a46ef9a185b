# ----------------------------------------------------------------------------
# Makefile : build, test and implementation entry points
# ----------------------------------------------------------------------------
BUILD    ?= build
PYTHON   ?= python3
JOBS     ?= $(shell nproc)

RTL_PKGS := rtl/vtep_pkg.sv rtl/generated/vtep_hash_pkg.sv
RTL      := $(RTL_PKGS) $(filter-out $(RTL_PKGS),$(sort $(shell find rtl -name '*.sv')))

.PHONY: all test generated docs pins lint model-test unit tb tb-test decode mutation synth \
        pack model full ooc netlist timing-checks coverage-checks clean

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
	$(PYTHON) scripts/hash_spread.py --build $(abspath $(BUILD))/model/hash_spread

unit:
	$(PYTHON) scripts/run_unit_tests.py --build $(BUILD)/unit

tb:
	$(MAKE) -C tb BUILD=$(abspath $(BUILD))/tb

tb-test:
	$(MAKE) -C tb test -j$(JOBS) BUILD=$(abspath $(BUILD))/tb

# every network frame of these scenarios and of the testbench's nd_* tests,
# decoded by scapy and compared with the model's parse
DECODE_SCN = $(addprefix tests/cases/,nd_traffic.scn nd_cases.scn tagged_traffic.scn \
             tagged_cases.scn) $(sort $(wildcard tests/cases/directed_*.scn))

decode:
	$(MAKE) -C model $(abspath $(BUILD))/model/vtep_parse_dump BUILD=$(abspath $(BUILD))/model
	$(MAKE) -C tb $(abspath $(BUILD))/tb/exact/vtep_tb BUILD=$(abspath $(BUILD))/tb JOBS=$(JOBS)
	$(PYTHON) tests/decode/check_decode.py --parse-dump $(BUILD)/model/vtep_parse_dump \
	  --testbench $(BUILD)/tb/exact/vtep_tb --work $(BUILD)/decode --jobs $(JOBS) $(DECODE_SCN)

mutation:
	$(PYTHON) scripts/mutation.py run --build $(BUILD)/mutation

timing-checks:
	sh tests/timing/run.sh $(BUILD)/timing $(PYTHON)

coverage-checks:
	sh tests/coverage/run.sh $(BUILD)/coverage-checks $(PYTHON)

# ============================================================================
# Implementation
# ============================================================================
synth:
	$(PYTHON) scripts/stage.py $(BUILD)/synth/.stamp $(RTL) flow/synth.sh -- \
	  sh flow/synth.sh $(BUILD)/synth $(RTL)
	$(PYTHON) scripts/utilisation.py $(BUILD)/synth/stat.txt

pack: synth
	sh flow/pack.sh $(BUILD)/synth

# full-size place and route on four seeds, outside CI; the hold check and
# I/O figures are taken on every routed seed, and the crossing report,
# placement picture and bitstream on the committed seed, which is listed
# first.  Every step runs whatever an earlier one found, and timing.txt
# reports all four seeds, one stopped by the time limit as such.  Seed 3 is committed because it met
# every clock in the release-candidate run of 803886a, where seeds 1 and 2 had
# not finished routing (run record "Release-Candidate Run on 803886a").
COMMITTED_SEED := 3
SEEDS := $(COMMITTED_SEED) 1 2 4
SEED_DIR := $(BUILD)/pnr/seed$(COMMITTED_SEED)

# The port FIFO EBR hook is on by default: without it, legalisation left
# single port flip-flops 60 to 110 columns from their ports on every seed of
# runs 1.4-A and 1.4-B, and with it seed 3 of the netlist of run 1.4-A met
# every clock (run record "Full-Size Run 1.4-B on 0533a7e"). FLOORPLAN=
# places without it.
FLOORPLAN ?= flow/port_ebr.py

full: synth
	$(PYTHON) scripts/stage.py $(BUILD)/pnr/.stamp $(BUILD)/synth/vtep_top.json \
	  constraints/vtep.lpf flow/pnr.sh flow/floorplan.py flow/port_ebr.py -- \
	  env FLOORPLAN=$(FLOORPLAN) sh flow/pnr.sh $(BUILD)/synth $(BUILD)/pnr $(SEEDS)
	status=0; \
	$(PYTHON) scripts/run_record.py $(BUILD)/pnr --seed $(COMMITTED_SEED) \
	  > $(BUILD)/pnr/record.md || status=1; \
	if [ -f $(SEED_DIR)/routed.json ]; then \
	  $(PYTHON) scripts/placement_png.py $(SEED_DIR)/routed.json $(BUILD)/pnr/placement.png || status=1; \
	  $(PYTHON) scripts/crossing_report.py $(SEED_DIR)/routed.json $(SEED_DIR)/vtep_top.sdf \
	    --report $(SEED_DIR)/crossings.txt || status=1; \
	else \
	  echo "FAIL: committed seed $(COMMITTED_SEED) has no routed netlist, so no crossing report or picture"; \
	  status=1; \
	fi; \
	$(PYTHON) scripts/check_kept.py $(BUILD)/synth/vtep_top.json || status=1; \
	for seed in $(SEEDS); do \
	  dir=$(BUILD)/pnr/seed$$seed; rm -f $$dir/hold.txt $$dir/io_figures.txt; \
	  [ -f $$dir/vtep_top.sdf ] || continue; \
	  ( $(PYTHON) scripts/hold_check.py $$dir/vtep_top.sdf --report $$dir/hold.txt \
	      > $$dir/hold.log 2>&1; \
	    $(PYTHON) scripts/hold_check.py $$dir/vtep_top.sdf --io $$dir/routed.json \
	      --report $$dir/io_figures.txt > $$dir/io_figures.log 2>&1 ) & \
	done; wait; \
	$(PYTHON) scripts/timing_report.py $(BUILD)/pnr --committed-seed $(COMMITTED_SEED) \
	  > $(BUILD)/pnr/timing.txt || status=1; \
	cat $(BUILD)/pnr/timing.txt; \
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
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/unit $(BUILD)/tb $(BUILD)/model $(BUILD)/decode
