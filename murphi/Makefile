# ----------------------------------------------------------------------------
# Makefile : Murphi model checks of the table update protocol
# ----------------------------------------------------------------------------

BUILD   ?= /var/cache/memmingen-vtep/build/murphi
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
LIMIT   ?= 300

MODELS  := table_commands table_moves

# mutant : model it is applied to
MUTANTS := BugClearNoReread:table_commands \
           BugResultOrder:table_commands \
           BugEraseFirst:table_moves \
           BugSplitWrite:table_moves \
           BugWriteOnLookup:table_moves \
           BugNoParity:table_moves \
           BugNoRestart:table_moves

RUMURFLAGS := --deadlock-detection stuck --colour off

.PHONY: all models mutants clean FORCE
.DELETE_ON_ERROR:

all: models mutants

# ============================================================================
# Models, each must finish without an error
# ============================================================================
models: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.pass: %.m FORCE
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(BUILD)/$*.log; echo "FAIL $*: error, crash or time-out"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log || { echo "FAIL $*: no verdict"; exit 1; }
	@grep -E 'states, .* rules fired' $(BUILD)/$*.log
	@echo "PASS $*"
	@touch $@

# ============================================================================
# Mutants, each must be caught with an error trace
# ============================================================================
mutants:
	@mkdir -p $(BUILD)
	@set -e; for entry in $(MUTANTS); do \
	  bug=$${entry%%:*}; model=$${entry#*:}; \
	  sed "s/^\(  $$bug *: \)false/\1true /" $$model.m > $(BUILD)/mutant_$$bug.m; \
	  grep -q "^  $$bug *: true" $(BUILD)/mutant_$$bug.m || { echo "FAIL $$bug: switch not found"; exit 1; }; \
	  $(RUMUR) $(RUMURFLAGS) --quiet --output $(BUILD)/mutant_$$bug.c $(BUILD)/mutant_$$bug.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/mutant_$$bug $(BUILD)/mutant_$$bug.c -lpthread; \
	  rc=0; timeout $(LIMIT) $(BUILD)/mutant_$$bug > $(BUILD)/mutant_$$bug.log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q 'error(s) found' $(BUILD)/mutant_$$bug.log; then \
	    echo "CAUGHT $$bug: $$(grep -m1 -E 'failed|deadlock' $(BUILD)/mutant_$$bug.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$bug: not caught (exit $$rc)"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
