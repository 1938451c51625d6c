# ----------------------------------------------------------------------------
# Makefile    Protocol models and reference model checks
# ----------------------------------------------------------------------------

BUILD     := ../build/model
THREADS   := 4
TIMEOUT   := 300
CC        := cc
CFLAGS    := -O2 -mcx16 -pthread
RUMUR     := rumur
PYTHON    := python3

MODELS    := wcb_messages wcb_pipeline
CASES     := $(wildcard ../tests/cases/*.traffic)

# Errors that each fault variant (FAULT constant in the model) may end with;
# the search is multi-threaded, so the first error found can differ between
# runs. Dots stand for spaces, commas separate alternatives.
FAULTS_wcb_messages := \
  1:single.ownership,block.owns.only,stale.host.byte \
  2:stream.order \
  3:fill.unexpected,stale.host.byte \
  4:two.requests.outstanding,GO_WritePull.unexpected,another.line \
  5:single.ownership,block.owns.only,stale.host.byte
FAULTS_wcb_pipeline := \
  1:block.owns.only \
  2:stream.order \
  3:fill.unexpected,d2h_data.differs \
  4:GO_WritePull.unexpected,second.request.outstanding,another.line \
  5:block.owns.only \
  6:d2h_data.differs \
  7:byte-valid.merge.used \
  8:byte-valid.merge.used \
  9:deadlock

.PHONY: all models faults reference clean
.DELETE_ON_ERROR:
.SECONDARY:

all: models faults reference

models: $(MODELS:%=$(BUILD)/%.pass)

faults: $(MODELS:%=$(BUILD)/%.faults)

# ============================================================================
# Model runs
# ============================================================================

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A run passes only when the verifier exits 0 within the time limit and
# reports no error; every cover property must have been hit.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "$* failed or timed out"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "^[[:space:]]+[0-9]+ states," $(BUILD)/$*.log
	touch $@

# ============================================================================
# Fault variants: each must fail with its own error
# ============================================================================

$(BUILD)/%.faults: %.m Makefile | $(BUILD)
	mkdir -p $(BUILD)/faults
	set -e; for entry in $(FAULTS_$*); do \
	  number=$${entry%%:*}; pattern=$$(echo $${entry#*:} | tr , '|'); \
	  variant=$(BUILD)/faults/$*_$$number; \
	  sed "s/^\(  FAULT *\): 0;/\1: $$number;/" $< > $$variant.m; \
	  grep -q "FAULT *: $$number;" $$variant.m; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$variant.c $$variant.m; \
	  $(CC) $(CFLAGS) -o $$variant.verifier $$variant.c; \
	  status=0; timeout $(TIMEOUT) $$variant.verifier > $$variant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$* fault $$number not caught"; exit 1; fi; \
	  if ! grep -Eq "$$pattern" $$variant.log; then echo "$* fault $$number failed for another reason"; exit 1; fi; \
	  echo "$* fault $$number caught: $$(grep -m1 -E 'failed|deadlock' $$variant.log | sed 's/^[[:space:]]*//')"; \
	done
	touch $@

# ============================================================================
# Reference model
# ============================================================================

# The testbench reads the committed output of each traffic file, which must
# match the model's output below its first line (the path of the file).
reference: | $(BUILD)
	$(PYTHON) wcb_ref.py --self-test > $(BUILD)/self_test.log
	tail -1 $(BUILD)/self_test.log
	set -e; for traffic in $(CASES); do \
	  name=$$(basename $$traffic .traffic); \
	  $(PYTHON) wcb_ref.py $$traffic > $(BUILD)/$$name.expected; \
	  tail -n +2 $(BUILD)/$$name.expected > $(BUILD)/$$name.body; \
	  tail -n +2 ../tests/cases/$$name.expected | cmp -s - $(BUILD)/$$name.body \
	    || { echo "$$name: tests/cases/$$name.expected differs from the model"; exit 1; }; \
	done
	test -n "$(CASES)"

clean:
	rm -rf $(BUILD)
