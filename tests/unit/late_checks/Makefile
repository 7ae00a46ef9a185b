# ----------------------------------------------------------------------------
# Makefile : late-checks smoke test
# ----------------------------------------------------------------------------
ROOT  := $(abspath ../../..)
BUILD ?= /var/cache/memmingen-vtep/build/late_checks/tb

SOURCES := $(ROOT)/rtl/vtep_pkg.sv \
           $(ROOT)/rtl/parser/late_checks.sv \
           $(ROOT)/tests/unit/late_checks/tb_late_checks.sv

RESULT := ^[0-9]* passed, [0-9]* failed$$

# for example PLUSARGS="+seed=7 +frames=50000"
PLUSARGS ?=

.PHONY: test planted clean

# the result line is moved to the end, after the simulator's own report
test: $(BUILD)/tb_late_checks
	@$(BUILD)/tb_late_checks +verilator+quiet $(PLUSARGS) > $(BUILD)/run.log 2>&1; status=$$?; \
	  grep -v '$(RESULT)' $(BUILD)/run.log; \
	  grep '$(RESULT)' $(BUILD)/run.log || echo "0 passed, 1 failed"; \
	  exit $$status

$(BUILD)/tb_late_checks: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_late_checks --Mdir $(BUILD)/obj -o $@ $(SOURCES)

# a wrong reference, a wrong target byte and a target read from the FCS
# must each fail the test
planted: $(BUILD)/tb_late_checks
	@for fault in reference word fcs; do \
	  if $(BUILD)/tb_late_checks +verilator+quiet +plant=$$fault +frames=500 \
	       > $(BUILD)/planted_$$fault.log 2>&1; then \
	    echo "planted $$fault: not detected"; exit 1; \
	  fi; \
	  echo "planted $$fault: detected, $$(grep '$(RESULT)' $(BUILD)/planted_$$fault.log)"; \
	done

clean:
	rm -rf $(BUILD)
