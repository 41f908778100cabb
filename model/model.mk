MODEL_BUILD ?= build/model
MURPHI := model/murphi
PACKAGE := rtl/common/isc_pkg.sv

# $(1) model, $(2) run name, $(3) constants; a failed run is listed and the others still
# run. A finished arbiter run stays in its last state, which is not a deadlock. An arbiter
# run prints its own account of a failure, so its trace of every cycle is left out.
define model_run
	@DEADLOCK=$(if $(filter arbiter,$(1)),stuck,stuttering) TRACE=$(if $(filter arbiter,$(1)),off,diff) \
	  $(MURPHI)/variant.sh $(MURPHI)/$(1).m $(MODEL_BUILD) $(2) $(3) || echo $(2) >> $(MODEL_BUILD)/failed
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

# $(1) run name, $(2) constants, $(3) message that the arbiter run must stop with
define model_fault
	@if DEADLOCK=stuck TRACE=off $(MURPHI)/variant.sh $(MURPHI)/arbiter.m $(MODEL_BUILD) $(1) $(2) > /dev/null; then \
	  echo "$(1): no fault found"; echo $(1) >> $(MODEL_BUILD)/failed; \
	elif grep -q "$(3)" $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): $(3)"; grep -h "^pix_in_ready low\|overflow of lane" $(MODEL_BUILD)/$(1).log | sed "s/^/$(1): /"; \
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

# revision 1.6: the drain's credit counted a cycle later, group closes not spaced
REVISION_16 := DRAIN_LOOP=16 CLOSE_SPACING=1
QUEUE := MAP_LAST=0 ENFORCE=false REPORT_RUNS=false IDLE_FIRST=0
FIRST_FRAME := PATTERN_FIRST=1 PATTERN_LAST=1
FRAMES := PATTERN_FIRST=1 PATTERN_LAST=4
SHORT := LINE1_FIRST=1 LINE1_LAST=16 LINE2_FIRST=1 LINE2_LAST=16 LINE3_FIRST=1 LINE3_LAST=4

.PHONY: model model-sweep model-counterexamples model-queue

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
	$(call model_run,arbiter,sweep_link5,ENFORCE=false FABRIC_LATENCY=10)
	$(call model_run,arbiter,sweep_link6,ENFORCE=false FABRIC_LATENCY=12)
	$(call model_run,arbiter,sweep_write_delay,ENFORCE=false $(SIZED) LANE_WRITE_DELAY=14 IDLE_FIRST=0 IDLE_STEP=20)
	$(model_summary)

# readings of the specification that the pointer model rejects
model-counterexamples:
	$(model_setup)
	$(call model_counterexample,release_without_writes,RELEASE_WAITS_FOR_WRITES=false FAULTS=false CHANGES=false,lane write to a word the lane has not read)
	$(call model_counterexample,credits_past_next_frame,CREDITS_ONE_FRAME_AHEAD=false FIFO_WORDS=2 EARLY_FRAMES=false FAULTS=false,deadlock)
	$(call model_counterexample,line_records_per_slot,LINE_RECORDS=2 FIFO_WORDS=2 EARLY_FRAMES=false FAULTS=false CHANGES=false,lane reads a line filled for another row)
	$(model_summary)

# the rate at the fabric's bound and lines that end early with revision 1.7's drain loop and
# close spacing; revision 1.6, and the drain loop mended alone, must fail
model-queue:
	$(model_setup)
	$(call model_run,arbiter,rate,MAP_LAST=0 LINES=120 IDLE_FIRST=0 IDLE_LAST=20 IDLE_STEP=20)
	$(call model_run,arbiter,queue_w256,$(QUEUE) IDLE_LAST=0 LINES=12 WIDTH=256 $(FIRST_FRAME) LINE1_FIRST=1 LINE1_LAST=64 LINE2_FIRST=1 LINE2_LAST=64 LINE3_FIRST=1 LINE3_LAST=4)
	$(call model_run,arbiter,queue_w256_frames,$(QUEUE) IDLE_LAST=3 LINES=16 WIDTH=256 $(FRAMES) $(SHORT))
	$(call model_run,arbiter,queue_w128,$(QUEUE) IDLE_LAST=0 LINES=16 WIDTH=128 $(FRAMES) $(SHORT))
	$(call model_run,arbiter,queue_w512,$(QUEUE) IDLE_LAST=0 LINES=16 WIDTH=512 $(FRAMES) $(SHORT))
	$(call model_run,arbiter,queue_w1024,$(QUEUE) IDLE_LAST=0 LINES=16 WIDTH=1024 $(FRAMES) $(SHORT))
	$(call model_run,arbiter,queue_w3840,$(QUEUE) IDLE_LAST=0 LINES=6 WIDTH=3840 $(FIRST_FRAME) LINE1_FIRST=1 LINE1_LAST=32 LINE2_FIRST=1 LINE2_LAST=32 LINE3_FIRST=1 LINE3_LAST=2)
	$(call model_fault,rate_r16,$(REVISION_16) MAP_LAST=0 LINES=120 IDLE_FIRST=0 IDLE_LAST=20 IDLE_STEP=20,throttled after line 0)
	$(call model_fault,queue_r16,$(REVISION_16) $(QUEUE) IDLE_LAST=0 LINES=16 WIDTH=256 $(FIRST_FRAME) LINE1_FIRST=5 LINE1_LAST=5 LINE2_FIRST=2 LINE2_LAST=2,write queue overflow)
	$(call model_fault,mirror_r16,$(REVISION_16) $(QUEUE) IDLE_LAST=0 LINES=16 WIDTH=256 $(FIRST_FRAME),mirror_overflow)
	$(call model_fault,queue_unspaced,CLOSE_SPACING=1 $(QUEUE) IDLE_LAST=0 LINES=12 WIDTH=256 $(FIRST_FRAME) LINE1_FIRST=14 LINE1_LAST=14 LINE2_FIRST=13 LINE2_LAST=13 LINE3_FIRST=2 LINE3_LAST=2,write queue overflow)
	$(model_summary)
