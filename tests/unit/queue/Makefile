# ----------------------------------------------------------------------------
# Makefile : host queue and return path smoke tests
# ----------------------------------------------------------------------------
# make -C tests/unit/queue [BUILD=dir]
ROOT    := $(abspath ../../..)
BUILD   ?= /var/cache/memmingen-vtep/build/queue/unit
SEED    ?= 1

ROOT_RTL ?= $(ROOT)/rtl/queue
RTL     := $(ROOT)/rtl/vtep_pkg.sv $(ROOT)/rtl/generated/vtep_hash_pkg.sv \
           $(ROOT)/rtl/common/sdp_ram.sv $(ROOT)/rtl/common/ebr_ram.sv \
           $(ROOT)/rtl/common/stream_slice.sv \
           $(sort $(wildcard $(ROOT_RTL)/*.sv))
# Verilator 5.046 splits the long initial block of the host queue bench
# across C++ functions and loses a fork's join counter, so functions are
# kept whole.
VFLAGS  := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 \
           --output-split-cfuncs 0 -CFLAGS -O1

.PHONY: test clean

test: $(BUILD)/host_queues/Vtb_host_queues $(BUILD)/return_path/Vtb_return_path
	@status=0; \
	$(BUILD)/host_queues/Vtb_host_queues +verilator+seed+$(SEED) \
	  > $(BUILD)/host_queues.log 2>&1 || status=1; \
	$(BUILD)/return_path/Vtb_return_path +verilator+seed+$(SEED) \
	  > $(BUILD)/return_path.log 2>&1 || status=1; \
	grep -h "FAIL\|passed" $(BUILD)/host_queues.log $(BUILD)/return_path.log; \
	cat $(BUILD)/host_queues.log $(BUILD)/return_path.log | \
	  awk '/ passed, .* failed/ { p += $$1; f += $$3; n++ } \
	       END { if (n != 2) { print "missing test results"; f += 1 } \
	             printf "%d passed, %d failed\n", p, f; exit (f != 0) }' || status=1; \
	exit $$status

$(BUILD)/host_queues/Vtb_host_queues: tb_host_queues.sv $(RTL)
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_host_queues --Mdir $(BUILD)/host_queues \
	  $(RTL) tb_host_queues.sv > $(BUILD)/host_queues.build.log 2>&1 || \
	  { tail -n 30 $(BUILD)/host_queues.build.log; exit 1; }

$(BUILD)/return_path/Vtb_return_path: tb_return_path.sv $(RTL)
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_return_path --Mdir $(BUILD)/return_path \
	  $(RTL) tb_return_path.sv > $(BUILD)/return_path.build.log 2>&1 || \
	  { tail -n 30 $(BUILD)/return_path.build.log; exit 1; }

clean:
	rm -rf $(BUILD)

# ============================================================================
# Fault injection, outside CI
# ============================================================================
# Each mutant breaks one rule in a copy of the RTL; the smoke tests must fail.
MUTANTS := host_queue_port.sv:'s/(!current_last || snap_known)/(1'"'"'b1)/' \
           return_path.sv:'s/(!head_last || prefetch_count >= 3'"'"'d2 || in_flight\[1\])/(1'"'"'b1)/' \
           host_queues.sv:'s/select_fit    <= fit\[picked_parser\]/select_fit    <= 1'"'"'b1/' \
           host_queue_port.sv:'s/release_rows  = snap_rows/release_rows  = snap_rows + 8'"'"'d1/'

.PHONY: mutants
mutants:
	@n=0; for m in $(MUTANTS); do \
	  n=$$((n + 1)); file=$${m%%:*}; edit=$${m#*:}; dir=$(BUILD)/mutant$$n; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(ROOT)/rtl/queue/*.sv $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s $$dir/rtl/$$file $(ROOT)/rtl/queue/$$file; then \
	    echo "mutant $$n: edit did not apply"; exit 1; fi; \
	  $(MAKE) -s test BUILD=$$dir ROOT_RTL=$$dir/rtl > $$dir/run.log 2>&1 && \
	    { echo "mutant $$n ($$file) not detected"; exit 1; }; \
	  echo "mutant $$n ($$file) detected: $$(tail -n 2 $$dir/run.log | head -n 1)"; \
	done
