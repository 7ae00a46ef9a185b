# ----------------------------------------------------------------------------
# Makefile : top-level testbench build and test runs
# ----------------------------------------------------------------------------
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD     ?= /var/cache/memmingen-vtep/build/tb
JOBS      ?= $(shell nproc)
VERILATOR ?= verilator
PYTHON    ?= python3
COVERAGE  ?= 0
OPT       ?= -O2

# ============================================================================
# Sources
# ============================================================================
RTL_FIRST := $(ROOT)/rtl/vtep_pkg.sv $(ROOT)/rtl/generated/vtep_hash_pkg.sv
RTL_ALL    = $(sort $(shell find $(ROOT)/rtl -name '*.sv'))
RTL        = $(RTL_FIRST) $(filter-out $(RTL_FIRST),$(RTL_ALL))
STUBS     := $(ROOT)/tests/tb/selftest/selftest_stubs.sv
STUB_RTL  := $(RTL_FIRST) $(STUBS) $(ROOT)/rtl/vtep_top.sv
TB_CPP    := $(wildcard $(ROOT)/tb/*.cpp)
TB_H      := $(wildcard $(ROOT)/tb/*.h)
MODEL_LIB := $(BUILD)/model/libvtep_model.a

PORT_UP_CYCLES   := 2000
SCRUB_EXACT      := 2000000000
SCRUB_FAST       := 16
PHY_RESET_SHORT  := 1000
PHY_RESET_FULL   := 250025

TB_VLT    := $(ROOT)/tb/observe.vlt

VFLAGS := --cc --exe --build --timing --vpi --pins-inout-enables --top-module vtep_top \
          --timescale 1ns/1ps -O3 --x-assign unique --x-initial unique \
          -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
          -GPORT_UP_CYCLES=$(PORT_UP_CYCLES) \
          -CFLAGS "$(OPT) -std=c++17 -I$(ROOT)/model -I$(ROOT)/tb" \
          -LDFLAGS "$(MODEL_LIB)" --build-jobs $(JOBS) $(TB_VLT)
# the testbench takes the PHY reset width from the same count as the RTL
reset_flags = -GPHY_RESET_CYCLES=$(1) -CFLAGS -DPHY_RESET_CYCLES=$(1)
# line coverage builds live apart, and every run writes its own data file
ifeq ($(COVERAGE),1)
VFLAGS   += --coverage-line
OUT      := $(BUILD)/coverage
COVER_ARG = --coverage $(RESULTS)/$(1).dat
else
OUT      := $(BUILD)
COVER_ARG =
endif

.PHONY: all build build-long model selftest scenarios test long coverage clean clean-results list run-ci run-long

all: build
build: $(OUT)/exact/vtep_tb $(OUT)/scrub/vtep_tb
build-long: build $(OUT)/phy_reset/vtep_tb

model: $(MODEL_LIB)

$(MODEL_LIB): $(wildcard $(ROOT)/model/*.cc $(ROOT)/model/*.h $(ROOT)/model/generated/*)
	$(MAKE) -C $(ROOT)/model lib BUILD=$(BUILD)/model

# ============================================================================
# Verilated builds
# ============================================================================
# Verilator's own make does not see the model library, which comes in
# through the linker flags, so each binary is removed first and a change
# of the model alone still relinks it.

# exact: the scrub never runs, so every table read is predictable
$(OUT)/exact/vtep_tb: $(RTL_ALL) $(TB_CPP) $(TB_H) $(TB_VLT) $(MODEL_LIB)
	@mkdir -p $(OUT)/exact
	@rm -f $@
	$(VERILATOR) $(VFLAGS) $(call reset_flags,$(PHY_RESET_SHORT)) \
	  -GSCRUB_ROW_CYCLES=$(SCRUB_EXACT) -Mdir $(OUT)/exact/obj \
	  -o ../vtep_tb $(RTL) $(TB_CPP) > $(OUT)/exact/verilator.log 2>&1 \
	  || { tail -40 $(OUT)/exact/verilator.log; exit 1; }

# scrub: every row is scrubbed within a few tens of microseconds
$(OUT)/scrub/vtep_tb: $(RTL_ALL) $(TB_CPP) $(TB_H) $(TB_VLT) $(MODEL_LIB)
	@mkdir -p $(OUT)/scrub
	@rm -f $@
	$(VERILATOR) $(VFLAGS) $(call reset_flags,$(PHY_RESET_SHORT)) \
	  -GSCRUB_ROW_CYCLES=$(SCRUB_FAST) -Mdir $(OUT)/scrub/obj \
	  -o ../vtep_tb $(RTL) $(TB_CPP) > $(OUT)/scrub/verilator.log 2>&1 \
	  || { tail -40 $(OUT)/scrub/verilator.log; exit 1; }

# phy_reset: the PHY resets keep their full width of 10 ms
$(OUT)/phy_reset/vtep_tb: $(RTL_ALL) $(TB_CPP) $(TB_H) $(TB_VLT) $(MODEL_LIB)
	@mkdir -p $(OUT)/phy_reset
	@rm -f $@
	$(VERILATOR) $(VFLAGS) $(call reset_flags,$(PHY_RESET_FULL)) \
	  -GSCRUB_ROW_CYCLES=$(SCRUB_EXACT) -Mdir $(OUT)/phy_reset/obj \
	  -o ../vtep_tb $(RTL) $(TB_CPP) > $(OUT)/phy_reset/verilator.log 2>&1 \
	  || { tail -40 $(OUT)/phy_reset/verilator.log; exit 1; }

# selftest: loopback stand-ins for the design units
$(OUT)/selftest/vtep_tb: $(STUB_RTL) $(TB_CPP) $(TB_H) $(TB_VLT) $(MODEL_LIB)
	@mkdir -p $(OUT)/selftest
	@rm -f $@
	$(VERILATOR) $(VFLAGS) $(call reset_flags,$(PHY_RESET_SHORT)) \
	  -GSCRUB_ROW_CYCLES=$(SCRUB_EXACT) -Mdir $(OUT)/selftest/obj \
	  -o ../vtep_tb $(STUB_RTL) $(TB_CPP) > $(OUT)/selftest/verilator.log 2>&1 \
	  || { tail -40 $(OUT)/selftest/verilator.log; exit 1; }

selftest: $(OUT)/selftest/vtep_tb
	$(OUT)/selftest/vtep_tb test selftest_loopback
	$(OUT)/selftest/vtep_tb test selftest_qspi

# directed scenarios are written by the testbench from its frame builders
scenarios: $(OUT)/selftest/vtep_tb
	$(OUT)/selftest/vtep_tb write-scenarios $(ROOT)/tests/cases

# ============================================================================
# Test sets
# ============================================================================
# Scenarios named long_* and the tests in LONG_TESTS run only in the long set.
# The directed, tagged and ND scenarios are listed, so a missing file is a failure.
DIRECTED    := directed_r4_trailer directed_r5_parity directed_host_down \
               directed_backpressure directed_inner_types directed_fcs_fields
TAGGED      := tagged_traffic tagged_cases
ND          := nd_traffic nd_cases
SCENARIOS   = $(sort $(DIRECTED) $(TAGGED) $(ND) $(basename $(notdir $(wildcard $(ROOT)/tests/cases/*.scn))))
CI_SCN      = $(filter-out long_%,$(SCENARIOS))
LONG_SCN    = $(filter long_%,$(SCENARIOS))
# dense_endpoint_vnis takes about 110 s, so it is listed first to start early
CI_TESTS   := dense_endpoint_vnis qspi_back_to_back qspi_early_cs qspi_first_edge qspi_cs_abort \
              ports_up_after_reset port_slow_clock port_clock_stop port_link_down host_link_down_sending \
              soft_reset_odd soft_reset_even global_reset_traffic latency latency_tagged \
              backpressure_overflow scrub_repair selftest_loopback selftest_qspi \
              table_commands table_commands_scrub register_map command_queue_full \
              bypass_oversize reset_global reset_pll_lock reset_soft reset_port_clock \
              reset_port_link reset_port_flush reset_qspi_framing soft_reset_return_frame soft_reset_return \
              rx_dv_storm_counters reset_pll_lock_stopped reset_pll_lock_short reset_pll_lock_stretched \
              reset_pll_lock_offset reset_pin_three_cycles reset_pin_four_cycles \
              rx_delay_flushed rx_delay_not_flushed insert_upset
CI_TESTS   += discard_flush_queued discard_link_down_queued discard_clock_lost_sending \
              outer_fcs_before_start outer_fcs_after_start discard_bypass_oversize \
              queue_full_host_down selftest_reconcile
CI_TESTS   += qspi_read_release qspi_command_last_fall qspi_reset_cut \
              qspi_first_read_reset qspi_first_read_pll qspi_master_checks
CI_TESTS   += nd_latency nd_late_before_start nd_late_after_start nd_probe_race \
              nd_pending_flush nd_pending_clock nd_pending_soft_reset
CI_TESTS   += nd_pending_link nd_pending_link_seed2 nd_pending_host_flush \
              nd_pending_host_flush_seed2 nd_pending_host_link nd_pending_host_link_seed2
CI_TESTS   += nd_race_target nd_race_source
CI_TESTS   += fcs_runt_vni_low_byte_rx_error fcs_ipv6_vni_in_fcs_outer_header \
              fcs_outer_and_inner_fields_not_read link_down_after_frame_counted_good \
              flush_after_frame_counted_good flush_right_after_frame_counted_good \
              host_flush_after_return_frame_sent_whole \
              host_flush_right_after_return_frame_sent_whole flush_inside_frame_aborted
CI_TESTS   += fcs_nd_target_not_probed clock_pause_near_frame_end clock_stop_after_sfd
CI_TESTS   += clock_stop_vni_cut_port_drop clock_stop_vni_whole_tenant_drop
CI_TESTS   += bypass_near_limit

# random power-up values, one test for each seed of the initial values
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8
POWER_UP_TESTS := $(foreach case,global scrub soft,$(POWER_UP_SEEDS:%=power_up_$(case)_%))
CI_TESTS   += $(POWER_UP_TESTS)
SCRUB_TESTS := scrub_repair table_commands_scrub $(POWER_UP_SEEDS:%=power_up_scrub_%)
SELF_TESTS  := selftest_loopback selftest_qspi selftest_reconcile
PHY_TESTS   := phy_reset_full_width
LONG_TESTS  := dense_tables dense_endpoint_vnis dense_bind6_template dense_bind6_template_seed2 \
               dense_bind6_template_seed3 line_rate_four line_rate_three line_rate_tagged_four \
               line_rate_tagged_three line_rate_mixed_tags_four line_rate_mixed_tags_three table_churn \
               table_churn_seed2 line_rate_nd_four line_rate_nd_three line_rate_nd_mixed_four \
               line_rate_nd_mixed_three clock_pause_near_frame_end_sweep \
               $(PHY_TESTS)

RESULTS     = $(OUT)/results

define run_test
	@mkdir -p $(RESULTS)
	@$(1) > $(RESULTS)/$(2).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(RESULTS)/$(2).log > $(RESULTS)/$(2).result \
	  || echo "FAIL $(2): exited with status $$status without a verdict" > $(RESULTS)/$(2).result; \
	  grep -v -E '^(PASS|FAIL) ' $(RESULTS)/$(2).log | head -20; cat $(RESULTS)/$(2).result
endef

binary_for = $(OUT)/$(if $(filter $(1),$(SCRUB_TESTS)),scrub,$(if $(filter $(1),$(SELF_TESTS)),selftest,$(if $(filter $(1),$(PHY_TESTS)),phy_reset,exact)))/vtep_tb

LIMITS = --limit-us $(if $(filter long run-long,$(MAKECMDGOALS)),2000000,30000) \
         --wall-s $(if $(filter long run-long,$(MAKECMDGOALS)),10000,900)

$(RESULTS)/scn_%.result: build
	$(call run_test,$(OUT)/exact/vtep_tb $(LIMITS) $(call COVER_ARG,scn_$*) scenario $(ROOT)/tests/cases/$*.scn,scn_$*)

$(RESULTS)/test_%.result: build $(OUT)/selftest/vtep_tb
	$(call run_test,$(call binary_for,$*) $(LIMITS) $(call COVER_ARG,test_$*) test $*,test_$*)

$(PHY_TESTS:%=$(RESULTS)/test_%.result): $(OUT)/phy_reset/vtep_tb

# the committed directed scenarios must equal what the writer gives now
$(RESULTS)/written.result: $(OUT)/selftest/vtep_tb
	@mkdir -p $(RESULTS) && rm -rf $(BUILD)/written && mkdir -p $(BUILD)/written
	@$(OUT)/selftest/vtep_tb write-scenarios $(BUILD)/written; \
	  stale=$$(for f in $(BUILD)/written/*.scn; do \
	    cmp -s $$f $(ROOT)/tests/cases/$$(basename $$f) || basename $$f; done | xargs); \
	  if [ -n "$$stale" ]; then echo "FAIL directed_scenarios_written: differ from the writer: $$stale"; \
	  else echo "PASS directed_scenarios_written"; fi > $@; cat $@

CI_RESULTS   = $(CI_SCN:%=$(RESULTS)/scn_%.result) $(CI_TESTS:%=$(RESULTS)/test_%.result) \
               $(RESULTS)/written.result
LONG_RESULTS = $(LONG_SCN:%=$(RESULTS)/scn_%.result) $(LONG_TESTS:%=$(RESULTS)/test_%.result)

define summary
	@cat $(1) > $(RESULTS)/$(2).summary
	@passed=$$(grep -c '^PASS ' $(RESULTS)/$(2).summary); \
	  failed=$$(grep -c '^FAIL ' $(RESULTS)/$(2).summary); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

clean-results:
	rm -rf $(RESULTS)

test: clean-results
	@$(MAKE) -f $(lastword $(MAKEFILE_LIST)) build $(OUT)/selftest/vtep_tb \
	  || { echo "FAIL build: model or Verilator build failed"; echo "0 passed, 1 failed"; exit 1; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) run-ci

run-ci: $(CI_RESULTS)
	$(call summary,$(CI_RESULTS),ci)

long: clean-results
	@$(MAKE) -f $(lastword $(MAKEFILE_LIST)) build-long \
	  || { echo "FAIL build: model or Verilator build failed"; echo "0 passed, 1 failed"; exit 1; }
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) run-long

run-long: $(LONG_RESULTS)
	$(call summary,$(LONG_RESULTS),long)

# merged line coverage of the last run, RTL files only
# The self-tests run on stand-in units, so their data is left out. The tool
# rounds its total down to a whole percent, so the figure is printed again
# from the line counts, and a figure under the 90% target fails.
SELF_DATA = $(SELF_TESTS:%=$(RESULTS)/test_%.dat)

coverage:
	@data=$$(for f in $(RESULTS)/*.dat; do \
	  case " $(RESULTS)/merged.dat $(SELF_DATA) " in *" $$f "*) ;; *) test -f "$$f" && echo "$$f";; esac; \
	  done); \
	  test -n "$$data" || { echo "FAIL coverage: no data in $(RESULTS)"; exit 1; }; \
	  echo "merging $$(echo $$data | wc -w) data files into $(RESULTS)/merged.dat"; \
	  verilator_coverage --write $(RESULTS)/merged.dat $$data
	rm -rf $(RESULTS)/annotated
	verilator_coverage --annotate $(RESULTS)/annotated --annotate-min 1 $(RESULTS)/merged.dat \
	  > $(RESULTS)/coverage.txt
	@tail -2 $(RESULTS)/coverage.txt
	@awk -F'[(/)]' '/^Total coverage/ { found = 1; reached = 100 * $$2 / $$3; \
	  printf "%d of %d RTL lines reached, %.2f%%\n", $$2, $$3, reached } \
	  END { if (!found) { print "FAIL coverage: no total"; exit 1 } \
	        if (reached < 90) { print "FAIL coverage: under the 90% target"; exit 1 } }' \
	  $(RESULTS)/coverage.txt

list:
	@for f in $(CI_SCN); do echo "ci   scenario $$(basename $$f .scn)"; done
	@for t in $(CI_TESTS); do echo "ci   test     $$t"; done
	@for f in $(LONG_SCN); do echo "long scenario $$(basename $$f .scn)"; done
	@for t in $(LONG_TESTS); do echo "long test     $$t"; done

clean:
	rm -rf $(BUILD)
