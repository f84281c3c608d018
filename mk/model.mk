# ============================================================================
# model.mk: Murphi models of the slot protocol and the bank pipeline
# ============================================================================

# Runs outside CI. Each model gets five minutes of verifier time on two
# threads, and a run that errs or overruns fails the target.

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/murphi
MODEL_THREADS := 2
MODEL_SECONDS := 300

# configurations, NAME:CONSTANT=VALUE,...
MODEL_SLOTS_RUNS := \
  two_banks:BANKS=2 \
  deep_queue:BANKS=1,OUTSIDE=1,QUEUE=6,WAIT_LIMIT=20 \
  idle_lanes:BANKS=1,SATURATE=0

MODEL_BANK_RUNS := \
  three_loads:LOADS=3,QUEUE=3,WRITES=1 \
  two_writes:LOADS=2,QUEUE=2,WRITES=2

.PHONY: model
model:
	@status=0; \
	bash $(MODEL_SOURCE)/check.sh slots $(MODEL_SECONDS) $(MODEL_THREADS) \
	  $(MODEL_BUILD) $(MODEL_SLOTS_RUNS) || status=1; \
	bash $(MODEL_SOURCE)/check.sh bank $(MODEL_SECONDS) $(MODEL_THREADS) \
	  $(MODEL_BUILD) $(MODEL_BANK_RUNS) || status=1; \
	exit $$status
