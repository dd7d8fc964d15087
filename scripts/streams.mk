# =============================================================================
# streams.mk  Testbench runs at every stream count
# =============================================================================

# STREAMS_SOURCE is the root of the RTL, bench and model that run: the copy
# with release 1.4.1's patches that make eco-source writes.
STREAMS_SOURCE ?= $(ECO_SOURCE)
STREAMS_DIR    := $(BUILD)/streams
STREAMS_COUNTS ?= 5 6 7 8
STREAMS_RUNS   ?= config errors reset_core reset_fab reset_both backpressure idle repeat \
                  workload spread four lone longstring

# Short check of CI
STREAMS_SHORT_COUNTS ?= 5 8
STREAMS_SHORT_RUNS   ?= errors

STREAMS_GENERATOR := $(STREAMS_SOURCE)/model/gen_cases.py $(STREAMS_SOURCE)/model/lzw.py

.PHONY: streams streams-short streams-probe longstring-probe
.PRECIOUS: $(STREAMS_DIR)/rtl_%/kiviuq_lzwd.sv

# The source root is kept in a file that changes only when the root does
$(STREAMS_DIR)/source.txt: FORCE
	@mkdir -p $(@D)
	@echo $(STREAMS_SOURCE) | cmp -s - $@ || echo $(STREAMS_SOURCE) > $@

# -----------------------------------------------------------------------------
# Sources at one count
# -----------------------------------------------------------------------------

# Case files. They are written again only when the generator changes.
$(STREAMS_DIR)/cases_%/.written: $(STREAMS_GENERATOR) $(STREAMS_DIR)/source.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) $(STREAMS_SOURCE)/model/gen_cases.py $(@D) --streams $* > $(@D)/gen_cases.log
	touch $@

# The workload run again, with each of the workload case's jobs placed on
# the stream that holds the fewest bytes so far
$(STREAMS_DIR)/spread_%/.written: $(STREAMS_DIR)/cases_%/.written
	rm -rf $(@D)
	cp -r $(<D) $(@D)
	$(PYTHON) $(STREAMS_SOURCE)/model/gen_cases.py $(@D) --streams $* --spread > $(@D)/gen_cases.log
	touch $@

# The bench may not override the design's parameters, so a copy of the top
# takes the count as its default.
$(STREAMS_DIR)/rtl_%/kiviuq_lzwd.sv: $(STREAMS_SOURCE)/rtl/kiviuq_lzwd.sv $(STREAMS_DIR)/source.txt
	mkdir -p $(@D)
	sed -E 's/^( *parameter int STREAMS *=) 7,$$/\1 $*,/' $< > $@
	@test "$$(grep -cE '^ *parameter int STREAMS *= $*,$$' $@)" = 1 \
	    || { echo "$@: no STREAMS default of $* written"; rm -f $@; exit 1; }

$(STREAMS_DIR)/streams_%.f: $(STREAMS_SOURCE)/tb/kiviuq_lzwd_tb.f $(STREAMS_DIR)/rtl_%/kiviuq_lzwd.sv
	{ echo "+define+LZWD_STREAMS=$*"; \
	  sed -e '/^\/\//d' -e '/^$$/d' \
	      -e 's#^rtl/kiviuq_lzwd\.sv$$#$(STREAMS_DIR)/rtl_$*/kiviuq_lzwd.sv#' \
	      -e 's#^\(tb\|rtl\)/#$(STREAMS_SOURCE)/\1/#' $<; } > $@

streams_inputs = $(foreach count,$(1),$(STREAMS_DIR)/cases_$(count)/.written \
                   $(STREAMS_DIR)/spread_$(count)/.written $(STREAMS_DIR)/streams_$(count).f)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# One run at a time, each on SIM_THREADS threads
streams_run = $(PYTHON) scripts/stream_runs.py --dir $(STREAMS_DIR) --counts "$(1)" --runs "$(2)" \
    --period-ns $(CORE_PERIOD_NS) --summary $(STREAMS_DIR)/$(3) \
    --simulate "$(call SIM_RUN,{files},kiviuq_lzwd_tb)"

streams: $(if $(filter $(ECO_SOURCE),$(STREAMS_SOURCE)),eco-source) $(call streams_inputs,$(STREAMS_COUNTS))
	$(need_simulator)
	@$(call streams_run,$(STREAMS_COUNTS),$(STREAMS_RUNS),summary.txt)

streams-short: $(if $(filter $(ECO_SOURCE),$(STREAMS_SOURCE)),eco-source) $(call streams_inputs,$(STREAMS_SHORT_COUNTS))
	$(need_simulator)
	@$(call streams_run,$(STREAMS_SHORT_COUNTS),$(STREAMS_SHORT_RUNS),short.txt)

# -----------------------------------------------------------------------------
# Probe of the four-or-more count
# -----------------------------------------------------------------------------

# A faulty copy of the bench in which a stream holds work from its first
# input beat to the end of the run, so that a stream that has delivered its
# last job still counts as busy. The workload at 5 and 6 streams, whose
# last 40% or more of the window is one stream alone, must then fail on
# each figure counted over four or more busy streams; the probe fails if
# any of them passes or has no figure.
STREAMS_PROBE_COUNTS ?= 5 6
STREAMS_PROBE_TERM   := if (started\[s\] > 0 \&\& tlast_count\[s\] < job_limit\[s\])

$(STREAMS_DIR)/probe/kiviuq_lzwd_tb.sv: $(STREAMS_SOURCE)/tb/kiviuq_lzwd_tb.sv $(STREAMS_DIR)/source.txt
	mkdir -p $(@D)
	sed 's/$(STREAMS_PROBE_TERM)/if (started[s] > 0)/' $< > $@
	@test "$$(grep -c 'if (started\[s\] > 0)$$' $@)" = 1 \
	    || { echo "$@: the busy term was not changed"; rm -f $@; exit 1; }

$(STREAMS_DIR)/probe_%.f: $(STREAMS_DIR)/streams_%.f $(STREAMS_DIR)/probe/kiviuq_lzwd_tb.sv
	sed 's#^$(STREAMS_SOURCE)/tb/kiviuq_lzwd_tb\.sv$$#$(abspath $(STREAMS_DIR))/probe/kiviuq_lzwd_tb.sv#' $< > $@
	@test "$$(grep -c '/probe/kiviuq_lzwd_tb\.sv$$' $@)" = 1 \
	    || { echo "$@: the bench was not replaced"; rm -f $@; exit 1; }

streams-probe: $(if $(filter $(ECO_SOURCE),$(STREAMS_SOURCE)),eco-source) $(call streams_inputs,$(STREAMS_PROBE_COUNTS)) \
               $(foreach count,$(STREAMS_PROBE_COUNTS),$(STREAMS_DIR)/probe_$(count).f)
	$(need_simulator)
	@$(call streams_run,$(STREAMS_PROBE_COUNTS),workload,probe.txt) --lists probe --probe

# -----------------------------------------------------------------------------
# Probe of the long-string rate
# -----------------------------------------------------------------------------

# A faulty copy of the bench whose sink takes a beat in 15% of the fabric
# cycles of each throughput phase, so at most 0.75 bytes per core cycle can
# leave the block. The long-string rate over four or more busy streams must
# then fail at each count; the probe fails if it passes or has no figure.
LONGSTRING_PROBE_COUNTS ?= 5 8
LONGSTRING_PROBE_READY  := 15
LONGSTRING_PROBE_SINK   := sink_mode = SINK_RANDOM; sink_percent = $(LONGSTRING_PROBE_READY);

$(STREAMS_DIR)/longstring_probe/kiviuq_lzwd_tb.sv: $(STREAMS_SOURCE)/tb/kiviuq_lzwd_tb.sv $(STREAMS_DIR)/source.txt
	mkdir -p $(@D)
	sed '/task automatic measure_rate/,/endtask/s/^\( *\)sink_mode = SINK_ALWAYS;$$/\1$(LONGSTRING_PROBE_SINK)/' $< > $@
	@test "$$(grep -c '^ *$(LONGSTRING_PROBE_SINK)$$' $@)" = 1 \
	    || { echo "$@: the sink was not changed"; rm -f $@; exit 1; }

$(STREAMS_DIR)/longstring_probe_%.f: $(STREAMS_DIR)/streams_%.f $(STREAMS_DIR)/longstring_probe/kiviuq_lzwd_tb.sv
	sed 's#^$(STREAMS_SOURCE)/tb/kiviuq_lzwd_tb\.sv$$#$(abspath $(STREAMS_DIR))/longstring_probe/kiviuq_lzwd_tb.sv#' $< > $@
	@test "$$(grep -c '/longstring_probe/kiviuq_lzwd_tb\.sv$$' $@)" = 1 \
	    || { echo "$@: the bench was not replaced"; rm -f $@; exit 1; }

longstring-probe: $(if $(filter $(ECO_SOURCE),$(STREAMS_SOURCE)),eco-source) $(call streams_inputs,$(LONGSTRING_PROBE_COUNTS)) \
                  $(foreach count,$(LONGSTRING_PROBE_COUNTS),$(STREAMS_DIR)/longstring_probe_$(count).f)
	$(need_simulator)
	@$(call streams_run,$(LONGSTRING_PROBE_COUNTS),longstring,longstring_probe.txt) --lists longstring_probe --probe
