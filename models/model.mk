# Murphi protocol models, run by `make model` outside CI.

MODEL_DIR := build/models
MODEL_THREADS ?= 4
MODEL_TIME ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# CONFIGURATIONS
# Each run is one model with some of its constants changed. A run that finds an error, or takes more
# than MODEL_TIME seconds, fails the target.
MODEL_RUNS := stream_faults stream_errors stream_stripes stream_bounds stream_commit loop

stream_faults_SOURCE := row_stream
stream_faults_SET := SWAPS=4 SWAPS_OTHER=0 RESETS=1 AXI_ERRORS=0
stream_errors_SOURCE := row_stream
stream_errors_SET := SWAPS=4 SWAPS_OTHER=0 RESETS=0 AXI_ERRORS=1
stream_bounds_SOURCE := row_stream
stream_bounds_SET := SWAPS=6 SWAPS_OTHER=0 RESETS=0 AXI_ERRORS=0
stream_stripes_SOURCE := row_stream
stream_stripes_SET := SWAPS=2 SWAPS_OTHER=2 RESETS=0 AXI_ERRORS=0
stream_commit_SOURCE := row_stream
stream_commit_SET := SWAPS=4 SWAPS_OTHER=4 RESETS=0 AXI_ERRORS=0 STREAMING=0 COMMITS=1 REG_READS=1
loop_SOURCE := counter_loop
loop_SET :=
loop_DEADLOCK := off

.PHONY: model model-clean model-force

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS)))
	@for run in $(MODEL_RUNS); do grep -H "states, " $(MODEL_DIR)/$$run.log; done

$(MODEL_DIR)/%.m: models/row_stream.m models/counter_loop.m models/model.mk
	@mkdir -p $(MODEL_DIR)
	cp models/$($*_SOURCE).m $@
	for setting in $($*_SET); do \
	  sed -i "s/^\(  $${setting%%=*}: \)[0-9]*;/\1$${setting#*=};/" $@ || exit 1; \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $@ || { echo "no constant $${setting%%=*}"; exit 1; }; \
	done

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(or $($*_DEADLOCK),stuck) --colour off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin model-force
	@rm -f $@
	timeout $(MODEL_TIME) nice $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_TIME) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    grep -m 3 -E "failed|Deadlock|error" $(MODEL_DIR)/$*.log; echo "$*: FAIL"; exit 1; fi
	@grep "states, " $(MODEL_DIR)/$*.log > $@
	@echo "$*: pass"

model-force:

model-clean:
	rm -rf $(MODEL_DIR)
