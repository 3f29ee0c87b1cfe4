# -----------------------------------------------------------------------------
# model.mk: Murphi retry models, built and run with rumur
# -----------------------------------------------------------------------------

# Needs the Debian package rumur (rumur, v2025.02.02 used) and a C compiler.
# Every run must end with "No error found" inside MODEL_TIMEOUT seconds. The
# variant runs set a rule back to its draft form and must report an error.

MODEL_SRC     := model
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         := rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC      := cc -O2 -mcx16

# Runs: name, source, sed edits of the constants
MODEL_PASS    := link_retry link_reset pipeline_w1 pipeline_w2
MODEL_FAIL    := link_no_init link_train_in_active pipeline_margin0 \
                 pipeline_replay_end pipeline_ready_stall

link_retry_SRC           := retry_link.m
link_retry_SED           :=
link_reset_SRC           := retry_link.m
link_reset_SED           := -e 's/RESETS:        0/RESETS:        1/' \
                            -e 's/REVERSE_FLITS: 2/REVERSE_FLITS: 0/'
pipeline_w1_SRC          := retry_pipeline.m
pipeline_w1_SED          := -e 's/WRITE_DELAY: 2/WRITE_DELAY: 1/'
pipeline_w2_SRC          := retry_pipeline.m
pipeline_w2_SED          :=

link_no_init_SRC         := retry_link.m
link_no_init_SED         := $(link_reset_SED) -e 's/VARIANT:       0/VARIANT:       2/'
link_no_init_EXPECT      := new flit discarded as a duplicate
link_train_in_active_SRC := retry_link.m
link_train_in_active_SED := $(link_reset_SED) -e 's/VARIANT:       0/VARIANT:       4/'
link_train_in_active_EXPECT := sequence state cleared repeatedly
pipeline_margin0_SRC     := retry_pipeline.m
pipeline_margin0_SED     := -e 's/MARGIN:      1/MARGIN:      0/'
pipeline_margin0_EXPECT  := sequence number assigned outside the window
pipeline_replay_end_SRC  := retry_pipeline.m
pipeline_replay_end_SED  := -e 's/VARIANT:     0/VARIANT:     1/'
pipeline_replay_end_EXPECT := replay reads an address that does not hold the flit
pipeline_ready_stall_SRC := retry_pipeline.m
pipeline_ready_stall_SED := -e 's/VARIANT:     0/VARIANT:     2/'
pipeline_ready_stall_EXPECT := half-flit accepted with no room

.PHONY: model model-pass model-fail

model: model-pass model-fail

model-pass: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(MODEL_PASS)))

model-fail: $(addprefix $(MODEL_OUT)/,$(addsuffix .fail,$(MODEL_FAIL)))

# Model source with its constants edited
$(MODEL_OUT)/%.m: $(MODEL_SRC)/retry_link.m $(MODEL_SRC)/retry_pipeline.m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_OUT)
	sed -e '' $($*_SED) $(MODEL_SRC)/$($*_SRC) > $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --quiet $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Passing run: exit 0 and the closing verdict, within the time limit
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	@rm -f $@
	/usr/bin/time -f '%e s elapsed, %M KB' -o $(MODEL_OUT)/$*.time \
	  timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_OUT)/$*.log; echo "model $*: FAILED"; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log \
	  || { echo "model $*: no verdict in log"; exit 1; }
	@grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_OUT)/$*.log | tee $@
	@cat $(MODEL_OUT)/$*.time
	@echo "model $*: passed"

# Variant run: must stop on the expected error, within the time limit
$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin
	@rm -f $@
	/usr/bin/time -f '%e s elapsed, %M KB' -o $(MODEL_OUT)/$*.time \
	  timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "model $*: exit $$status, expected an error"; exit 1; fi
	grep -q '$($*_EXPECT)' $(MODEL_OUT)/$*.log \
	  || { echo "model $*: expected error not reported"; exit 1; }
	@grep -E '$($*_EXPECT)|^[[:space:]]+[0-9]+ states' $(MODEL_OUT)/$*.log | tee $@
	@echo "model $*: failed as expected"

.SECONDARY:
