MODEL_BUILD ?= build/model
MURPHI := model/murphi
PACKAGE := rtl/common/isc_pkg.sv

# $(1) model, $(2) run name, $(3) constants; a failed run is listed and the others still
# run. A finished arbiter run stays in its last state, which is not a deadlock.
define model_run
	@DEADLOCK=$(if $(filter arbiter,$(1)),stuck,stuttering) $(MURPHI)/variant.sh $(MURPHI)/$(1).m $(MODEL_BUILD) $(2) $(3) || echo $(2) >> $(MODEL_BUILD)/failed
endef

# $(1) run name, $(2) constants, $(3) message that the run must stop with
define model_counterexample
	@if $(MURPHI)/variant.sh $(MURPHI)/pointers.m $(MODEL_BUILD) $(1) $(2) > /dev/null; then \
	  echo "$(1): no counterexample"; echo $(1) >> $(MODEL_BUILD)/failed; \
	elif grep -q "$(3)" $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): $(3)"; \
	else \
	  echo "$(1): stopped for another reason, see $(MODEL_BUILD)/$(1).log"; echo $(1) >> $(MODEL_BUILD)/failed; \
	fi
endef

define model_setup
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/failed
endef

define model_summary
	@if [ -s $(MODEL_BUILD)/failed ]; then echo "failed:" $$(cat $(MODEL_BUILD)/failed); exit 1; fi
endef

SIZED := FIFO_FIRST=18 FIFO_LAST=18 CREDITS_FIRST=22 CREDITS_LAST=22

.PHONY: model model-sweep model-counterexamples

# the arbiter model must use the package's figures
model:
	$(model_setup)
	@for pair in LANE_WRITE_DELAY:LANE_WRITE_DELAY FILL_FIFO_WORDS:FIFO_FIRST \
	    DRAIN_CREDITS_MAX:CREDITS_FIRST WRITE_QUEUE_WORDS:QUEUE_DEPTH; do \
	  package=$$(sed -n "s/.*parameter int $${pair%%:*} = \([0-9]*\);.*/\1/p" $(PACKAGE)); \
	  model=$$(sed -n "s/^  $${pair#*:}: \([0-9]*\);.*/\1/p" $(MURPHI)/arbiter.m); \
	  if [ "$$package" != "$$model" ]; then \
	    echo "package: $${pair%%:*} is $$package, the arbiter model has $$model"; \
	    echo package >> $(MODEL_BUILD)/failed; \
	  fi; \
	done
	$(call model_run,pointers,pointers)
	$(call model_run,pointers,pointers_lanes,LANES=2 FIFO_WORDS=2 DRAIN_CREDITS=2 EARLY_FRAMES=false FAULTS=false)
	$(call model_run,arbiter,arbiter)
	$(call model_run,arbiter,arbiter_back_to_back,IDLE_FIRST=0 IDLE_STEP=20)
	$(call model_run,arbiter,arbiter_pause,PAUSE_LINE=12)
	$(model_summary)

# figures for the README; every run reports and none enforces the rate
model-sweep:
	$(model_setup)
	$(call model_run,arbiter,sweep_spec,ENFORCE=false IDLE_FIRST=0 IDLE_LAST=20 IDLE_STEP=20)
	$(call model_run,arbiter,sweep_blanking,ENFORCE=false IDLE_FIRST=280 IDLE_LAST=320)
	$(call model_run,arbiter,sweep_sustained,ENFORCE=false IDLE_FIRST=340 IDLE_LAST=400 IDLE_STEP=10 LINES=120)
	$(call model_run,arbiter,sweep_fifo,ENFORCE=false FIFO_FIRST=16 FIFO_LAST=20 CREDITS_FIRST=40 CREDITS_LAST=40)
	$(call model_run,arbiter,sweep_credits,ENFORCE=false FIFO_FIRST=40 FIFO_LAST=40 CREDITS_FIRST=16 CREDITS_LAST=24)
	$(call model_run,arbiter,sweep_sized,ENFORCE=false $(SIZED) IDLE_FIRST=0 IDLE_LAST=20 IDLE_STEP=20)
	$(call model_run,arbiter,sweep_pause,ENFORCE=false $(SIZED) PAUSE_LINE=12)
	$(call model_run,arbiter,sweep_pause_spec,ENFORCE=false PAUSE_LINE=12 IDLE_FIRST=400 IDLE_LAST=400)
	$(call model_run,arbiter,sweep_link5,ENFORCE=false LINK_DELAY=5)
	$(call model_run,arbiter,sweep_link6,ENFORCE=false LINK_DELAY=6)
	$(call model_run,arbiter,sweep_write_delay,ENFORCE=false $(SIZED) LANE_WRITE_DELAY=14 IDLE_FIRST=0 IDLE_STEP=20)
	$(model_summary)

# readings of the specification that the pointer model rejects
model-counterexamples:
	$(model_setup)
	$(call model_counterexample,release_without_writes,RELEASE_WAITS_FOR_WRITES=false FAULTS=false CHANGES=false,lane write to a word the lane has not read)
	$(call model_counterexample,credits_past_next_frame,CREDITS_ONE_FRAME_AHEAD=false FIFO_WORDS=2 EARLY_FRAMES=false FAULTS=false,deadlock)
	$(call model_counterexample,line_records_per_slot,LINE_RECORDS=2 FIFO_WORDS=2 EARLY_FRAMES=false FAULTS=false CHANGES=false,lane reads a line filled for another row)
	$(model_summary)
