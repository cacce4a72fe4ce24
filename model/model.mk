# ============================================================================
# model.mk
# Protocol model checks, run outside CI
# ============================================================================

# Needs rumur (Debian package rumur), a C compiler and python3. Nothing is
# installed here.

MODEL_BUILD   ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Runs as name:source:constant=value,...
MODEL_RUNS := \
  link:link: \
  link_two_events:link:EVENTS=2 \
  link_two_vcs:link:VCS=2,FLITS=1 \
  pipeline_depth2:pipeline: \
  pipeline_depth1:pipeline:DEPTH=1,SLOTS=6,SEQS=8 \
  pipeline_two_vcs_depth2:pipeline:VCS=2,SLOTS_VC1=3 \
  pipeline_two_vcs_depth1:pipeline:VCS=2,DEPTH=1,SLOTS_VC1=3

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; settings=$${rest#*:}; \
	  cp model/murphi/$$source.m $(MODEL_BUILD)/$$name.m; \
	  for setting in $$(echo $$settings | tr ',' ' '); do \
	    sed -i -E "s/^(  $${setting%%=*} +: )[0-9]+;/\1$${setting#*=};/" $(MODEL_BUILD)/$$name.m; \
	  done; \
	  $(RUMUR) --quiet --deadlock-detection off --threads $(MODEL_THREADS) \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || { status=1; continue; }; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { status=1; continue; }; \
	  start=$$(date +%s); \
	  if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	     && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then result=PASS; else result=FAIL; status=1; fi; \
	  states=$$(grep -oE "[0-9]+ states" $(MODEL_BUILD)/$$name.log | tail -1); \
	  printf "%-26s %s  %s  %ss\n" $$name $$result "$$states" $$(( $$(date +%s) - start )); \
	done; \
	if timeout $(MODEL_LIMIT) python3 model/dateline.py > $(MODEL_BUILD)/dateline.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	printf "%-26s %s  %s\n" dateline $$result "$$(tail -1 $(MODEL_BUILD)/dateline.log)"; \
	exit $$status
