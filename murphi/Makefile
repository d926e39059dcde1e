ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SOURCE := $(ROOT)/murphi
BUILD := $(ROOT)/build/murphi

RUMUR := rumur
RUMURFLAGS := --quiet --pack-state off
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread
TIME_LIMIT := 300

# RUNS THAT MUST PASS
# Each pipeline run bounds the fragments and updates that the top sends.
CHECKS := messages pipeline pipeline_four_lines pipeline_two_sets pipeline_seven_inputs pipeline_four_credits

messages_MODEL := messages
messages_EDIT :=

pipeline_MODEL := pipeline
pipeline_EDIT :=

pipeline_four_lines_MODEL := pipeline
pipeline_four_lines_EDIT := \
  -e 's/LINE_COUNT: 3;/LINE_COUNT: 4;/' \
  -e 's/INPUT_LIMIT: 6;/INPUT_LIMIT: 5;/' \
  -e 's/EXPECT_TWO_EVICTIONS: false/EXPECT_TWO_EVICTIONS: true/' \
  -e 's/EXPECT_SECOND_EVICTION_OF_LINE: true/EXPECT_SECOND_EVICTION_OF_LINE: false/' \
  -e 's/EXPECT_FULL_QUEUE: true/EXPECT_FULL_QUEUE: false/'

# Each line gets a set of its own. The set index becomes the line scalarset
# itself, because rumur does not permute an alias of a scalarset together
# with the scalarset.
TWO_SETS := \
  -e 's/SET_COUNT: 1;/SET_COUNT: 2;/' \
  -e 's/LINE_COUNT: 3;/LINE_COUNT: 2;/' \
  -e '/SetIndex: 0 .. SET_COUNT - 1;/d' \
  -e 's/SetIndex/Line/g' \
  -e 's/^  return 0;$$/  return l;/' \
  -e 's/EXPECT_EVICTIONS: true/EXPECT_EVICTIONS: false/' \
  -e 's/EXPECT_SECOND_EVICTION_OF_LINE: true/EXPECT_SECOND_EVICTION_OF_LINE: false/' \
  -e 's/EXPECT_PORT_STALL: false/EXPECT_PORT_STALL: true/'

pipeline_two_sets_MODEL := pipeline
pipeline_two_sets_EDIT := $(TWO_SETS) -e 's/INPUT_LIMIT: 6;/INPUT_LIMIT: 7;/'

# The design's six credits never run out in a run of six inputs, so this run
# keeps the four credits and queue of seven that the model had before them.
pipeline_four_credits_MODEL := pipeline
pipeline_four_credits_EDIT := \
  -e 's/FRAGMENT_CREDITS: 6;/FRAGMENT_CREDITS: 4;/' \
  -e 's/INPUT_QUEUE_COUNT: 9;/INPUT_QUEUE_COUNT: 7;/' \
  -e 's/EXPECT_CREDITS_OUT: false/EXPECT_CREDITS_OUT: true/'

# A second eviction of a line behind a noncoherent fragment parked behind the
# first needs a seventh input. The top then sends fills and noncoherent
# fragments only.
SEVEN_INPUTS := \
  -e 's/INPUT_LIMIT: 6;/INPUT_LIMIT: 7;/' \
  -e 's/^\(    !top_fragment.valid & top_credits > 0 & inputs_left > 0\)$$/\1 \& !coherent/' \
  -e 's/^\(    kind != COHERENT & kind != NONCOHERENT &\)$$/\1 kind != CLEAN_DROP \&/'

# The second back-invalidate of a line waits until the first eviction has
# retired, so the second eviction no longer has all its answers while a
# fragment parked behind the first still waits, and the run does not expect
# that case.
pipeline_seven_inputs_MODEL := pipeline
pipeline_seven_inputs_EDIT := $(SEVEN_INPUTS) \
  -e 's/EXPECT_FULL_QUEUE: true/EXPECT_FULL_QUEUE: false/'

# RUNS THAT MUST FAIL
# A rule of the plan, or a fix that the pipeline model found, is turned off,
# and the run must stop with the failure that the rule prevents. The message
# runs use one thread, because with two the first failure found can be
# another one. Each pipeline run has one failure only.
COUNTEREXAMPLES := \
  messages_update_beside_live_write \
  messages_update_beside_eviction \
  messages_fill_kept_after_snoop \
  messages_noncoherent_overtakes \
  messages_dirty_data_dropped \
  messages_controller_without_forwarding \
  messages_fragment_ignores_eviction \
  messages_starving_update_beside_write \
  messages_snoop_ignores_line \
  messages_back_invalidate_ignores_line \
  messages_dirty_back_answer_first \
  pipeline_noncoherent_passes_fill \
  pipeline_fills_admitted_without_room \
  pipeline_fill_margin_of_one \
  pipeline_input_queue_of_four \
  pipeline_fragment_queue_overrun \
  pipeline_fragment_ignores_eviction \
  pipeline_parked_fragments_swap \
  pipeline_update_beside_sent_eviction \
  pipeline_write_meets_lookup \
  pipeline_eviction_passes_parked_fragment \
  pipeline_snoop_ignores_line

messages_update_beside_live_write_MODEL := messages
messages_update_beside_live_write_EDIT := -e 's/LIVE_LINE_HOLDS_UPDATES: true/LIVE_LINE_HOLDS_UPDATES: false/'
messages_update_beside_live_write_EXPECT := a holder has the newest data

messages_update_beside_eviction_MODEL := messages
messages_update_beside_eviction_EDIT := -e 's/LIVE_LINE_HOLDS_EVICTIONS: true/LIVE_LINE_HOLDS_EVICTIONS: false/'
messages_update_beside_eviction_EXPECT := the read tracker reads stale data

messages_fill_kept_after_snoop_MODEL := messages
messages_fill_kept_after_snoop_EDIT := -e 's/SNOOPED_FILL_DISCARDED: true/SNOOPED_FILL_DISCARDED: false/'
messages_fill_kept_after_snoop_EXPECT := the filter misses no holder

messages_noncoherent_overtakes_MODEL := messages
messages_noncoherent_overtakes_EDIT := -e 's/NONCOHERENT_WAITS_FOR_LINE: true/NONCOHERENT_WAITS_FOR_LINE: false/'
messages_noncoherent_overtakes_EXPECT := writes to one line reach memory out of arrival order

messages_dirty_data_dropped_MODEL := messages
messages_dirty_data_dropped_EDIT := -e 's/DIRTY_DATA_MERGED: true/DIRTY_DATA_MERGED: false/'
messages_dirty_data_dropped_EXPECT := memory and the dirty copies keep the newest data

messages_controller_without_forwarding_MODEL := messages
messages_controller_without_forwarding_EDIT := -e 's/CONTROLLER_FORWARDS: true/CONTROLLER_FORWARDS: false/'
messages_controller_without_forwarding_EXPECT := completed write not visible

messages_fragment_ignores_eviction_MODEL := messages
messages_fragment_ignores_eviction_EDIT := -e 's/FRAGMENT_FOLLOWS_EVICTION: true/FRAGMENT_FOLLOWS_EVICTION: false/'
messages_fragment_ignores_eviction_EXPECT := a holder has the newest data

messages_starving_update_beside_write_MODEL := messages
messages_starving_update_beside_write_EDIT := -e 's/STARVED_UPDATE_HOLDS_BEATS: true/STARVED_UPDATE_HOLDS_BEATS: false/'
messages_starving_update_beside_write_EXPECT := a holder has the newest data

# Without the wait of a snoop for the entries of its line ahead of it, a hit
# behind an eviction takes the merge line with a dirty answer, and the
# eviction's answer can never be taken.
messages_snoop_ignores_line_MODEL := messages
messages_snoop_ignores_line_EDIT := -e 's/SNOOP_WAITS_FOR_LINE: true/SNOOP_WAITS_FOR_LINE: false/'
messages_snoop_ignores_line_EXPECT := deadlock

# The same with the hits' snoops held, the writeback at once turned off, and
# only the second back-invalidate of
# a line sent at once. Its dirty answer takes the merge line while the first
# eviction still waits for an answer.
messages_back_invalidate_ignores_line_MODEL := messages
messages_back_invalidate_ignores_line_EDIT := \
  -e 's/evictions\[e\].owed := SNOOP_WAITS_FOR_LINE & FollowsAny(follows);/evictions[e].owed := false;/' \
  -e 's/EVICTION_WRITES_BACK_AT_ONCE: true/EVICTION_WRITES_BACK_AT_ONCE: false/'
messages_back_invalidate_ignores_line_EXPECT := deadlock

# Without the writeback at once, an eviction with a dirty target and a stale
# one holds the merge line with its dirty answer while the stale target's
# answer waits.
messages_dirty_back_answer_first_MODEL := messages
messages_dirty_back_answer_first_EDIT := -e 's/EVICTION_WRITES_BACK_AT_ONCE: true/EVICTION_WRITES_BACK_AT_ONCE: false/'
messages_dirty_back_answer_first_EXPECT := deadlock

pipeline_noncoherent_passes_fill_MODEL := pipeline
pipeline_noncoherent_passes_fill_EDIT := \
  -e 's/NONCOHERENT_SET_STALL: true/NONCOHERENT_SET_STALL: false/' \
  -e 's/INPUT_LIMIT: 6;/INPUT_LIMIT: 4;/'
pipeline_noncoherent_passes_fill_EXPECT := results of one line leave out of arrival order

pipeline_fills_admitted_without_room_MODEL := pipeline
pipeline_fills_admitted_without_room_EDIT := \
  -e 's/FILL_ADMISSION: true/FILL_ADMISSION: false/' \
  -e 's/EVICTION_COUNT: 3;/EVICTION_COUNT: 1;/' \
  -e 's/LINE_COUNT: 3;/LINE_COUNT: 4;/' \
  -e 's/INPUT_LIMIT: 6;/INPUT_LIMIT: 5;/'
pipeline_fills_admitted_without_room_EXPECT := eviction buffer overflow

pipeline_fill_margin_of_one_MODEL := pipeline
pipeline_fill_margin_of_one_EDIT := \
  -e 's/FILL_MARGIN: 2;/FILL_MARGIN: 1;/' \
  -e 's/EVICTION_COUNT: 3;/EVICTION_COUNT: 2;/'
pipeline_fill_margin_of_one_EXPECT := eviction buffer overflow

pipeline_input_queue_of_four_MODEL := pipeline
pipeline_input_queue_of_four_EDIT := \
  -e 's/UPDATE_ROOM_AFTER_CREDITS: true/UPDATE_ROOM_AFTER_CREDITS: false/' \
  -e 's/INPUT_QUEUE_COUNT: 9; .*/INPUT_QUEUE_COUNT: 4;/'
pipeline_input_queue_of_four_EXPECT := input queue overflow

pipeline_fragment_queue_overrun_MODEL := pipeline
pipeline_fragment_queue_overrun_EDIT := -e 's/FRAGMENT_RESERVE: true/FRAGMENT_RESERVE: false/'
pipeline_fragment_queue_overrun_EXPECT := fragment queue overflow

pipeline_fragment_ignores_eviction_MODEL := pipeline
pipeline_fragment_ignores_eviction_EDIT := -e 's/FRAGMENT_FOLLOWS_EVICTION: true/FRAGMENT_FOLLOWS_EVICTION: false/'
pipeline_fragment_ignores_eviction_EXPECT := results of one line leave out of arrival order

pipeline_parked_fragments_swap_MODEL := pipeline
pipeline_parked_fragments_swap_EDIT := -e 's/RESERVED_FRAGMENT_HOLDS_SET: true/RESERVED_FRAGMENT_HOLDS_SET: false/'
pipeline_parked_fragments_swap_EXPECT := results of one line leave out of arrival order

pipeline_update_beside_sent_eviction_MODEL := pipeline
pipeline_update_beside_sent_eviction_EDIT := -e 's/EVICTION_CLOSES_PORT: true/EVICTION_CLOSES_PORT: false/'
pipeline_update_beside_sent_eviction_EXPECT := an update is taken while an eviction of its line is outstanding

# Without the wait of an eviction for the older evictions of its line, its
# result can leave ahead of an older noncoherent fragment of the line that is
# parked behind an earlier eviction. The run sends one fragment, as the sixth
# input.
pipeline_eviction_passes_parked_fragment_MODEL := pipeline
pipeline_eviction_passes_parked_fragment_EDIT := $(SEVEN_INPUTS) \
  -e 's/^\(    !top_fragment.valid & top_credits > 0 & inputs_left > 0 & !coherent\)$$/\1 \& inputs_left = 2/' \
  -e 's/EVICTION_FOLLOWS_LINE: true/EVICTION_FOLLOWS_LINE: false/'
pipeline_eviction_passes_parked_fragment_EXPECT := results of one line leave out of arrival order

# Without the wait of a snoop for the entries of its line ahead of it, a hit
# behind an eviction takes the merge line with a dirty answer, and the
# eviction's own answer can then never be taken.
pipeline_snoop_ignores_line_MODEL := pipeline
pipeline_snoop_ignores_line_EDIT := -e 's/SNOOP_WAITS_FOR_LINE: true/SNOOP_WAITS_FOR_LINE: false/'
pipeline_snoop_ignores_line_EXPECT := deadlock

pipeline_write_meets_lookup_MODEL := pipeline
pipeline_write_meets_lookup_EDIT := $(TWO_SETS) -e 's/ENTRY_WRITE_TAKES_PORT: true/ENTRY_WRITE_TAKES_PORT: false/'
pipeline_write_meets_lookup_EXPECT := a lookup and an entry write meet on the macro port

# RULES

.PHONY: all checks counterexamples clean
.SECONDARY:
.SECONDEXPANSION:

all: checks counterexamples

checks: $(CHECKS:%=$(BUILD)/%.pass)

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# The message model has rules that are always enabled, so a state without
# any enabled rule is a deadlock. In the pipeline model the clock always
# ticks, so a deadlock is a state that no rule changes.
deadlock = $(if $(filter messages,$($(1)_MODEL)),stuck,stuttering)
threads = $(if $(filter $(1),$(COUNTEREXAMPLES)),$(if $(filter messages,$($(1)_MODEL)),1,2),2)

$(BUILD)/%.m: $(SOURCE)/$$($$*_MODEL).m $(SOURCE)/Makefile | $(BUILD)
	sed -e '' $($*_EDIT) $< > $@
	@if [ -n "$($*_EDIT)" ] && cmp -s $< $@; then echo "$*: the edit changed nothing"; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --threads $(call threads,$*) --deadlock-detection $(call deadlock,$*) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "run $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A3 "error trace for the error" $(BUILD)/$*.log | tail -n 2; \
	  [ $$status -eq 124 ] && echo "$*: more than $(TIME_LIMIT) s"; \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi
	@grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	@echo "run $*, expecting: $($*_EXPECT)"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ] || ! grep -A3 "error trace for the error" $(BUILD)/$*.log | grep -qF "$($*_EXPECT)"; then \
	  echo "$*: FAIL, the expected counterexample was not found, see $(BUILD)/$*.log"; exit 1; \
	fi
	@echo "$*: found after $$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

clean:
	rm -rf $(BUILD)
