# ============================================================================
# model.mk : Murphi protocol model runs
# ============================================================================

MURPHI_DIR             := model/murphi
MURPHI_BUILD           ?= build/murphi
MURPHI_THREADS         ?= 4
MURPHI_RUN             =  MURPHI_BUILD=$(MURPHI_BUILD) MURPHI_THREADS=$(MURPHI_THREADS) \
                          sh $(MURPHI_DIR)/run_model.sh

MURPHI_LINK_MODEL      := $(MURPHI_DIR)/link_protocol.m
MURPHI_GRANT_MODEL     := $(MURPHI_DIR)/grant_pipeline.m

# link_protocol.m runs
MURPHI_LINK_ORDER      := READS=true  CARD_READS=true  SLOT_TRIGGERS=false HOST_TRIGGERS=false \
                          LOSSY=true  LINK_DOWN=false REQUESTER_DOWN=false
MURPHI_LINK_TRIGGER    := READS=false CARD_READS=false SLOT_TRIGGERS=true  HOST_TRIGGERS=false \
                          LOSSY=true  LINK_DOWN=false REQUESTER_DOWN=false
MURPHI_LINK_DOWN       := READS=true  CARD_READS=true  SLOT_TRIGGERS=true  HOST_TRIGGERS=false \
                          LOSSY=false LINK_DOWN=true  REQUESTER_DOWN=false
MURPHI_LINK_REQUESTER  := READS=true  CARD_READS=false SLOT_TRIGGERS=true  HOST_TRIGGERS=false \
                          LOSSY=false LINK_DOWN=false REQUESTER_DOWN=true
MURPHI_LINK_SOURCES    := READS=false CARD_READS=false SLOT_TRIGGERS=true  HOST_TRIGGERS=true \
                          LOSSY=false LINK_DOWN=true  REQUESTER_DOWN=false
MURPHI_LINK_LOSSY_DOWN := READS=true  CARD_READS=false SLOT_TRIGGERS=false HOST_TRIGGERS=false \
                          LOSSY=true  LINK_DOWN=true  REQUESTER_DOWN=false
MURPHI_LINK_LOSSY_TRIG := READS=false CARD_READS=false SLOT_TRIGGERS=true  HOST_TRIGGERS=false \
                          LOSSY=true  LINK_DOWN=true  REQUESTER_DOWN=false
MURPHI_LINK_READ_TRIG  := READS=true  CARD_READS=false SLOT_TRIGGERS=true  HOST_TRIGGERS=false \
                          LOSSY=true  LINK_DOWN=false REQUESTER_DOWN=false WINDOW0=1
MURPHI_LINK_TWO_SLOTS  := WRITES=false READS=false CARD_READS=false SLOT_TRIGGERS=false \
                          HOST_TRIGGERS=false LOSSY=false LINK_DOWN=false REQUESTER_DOWN=false \
                          TWO_SLOTS=true TWO_SLOT_TAGS=4
MURPHI_LINK_TWO_EGRESS := $(MURPHI_LINK_TWO_SLOTS) TWO_SLOT_IN_DEPTH=1 TWO_SLOT_NP_DEPTH=2
MURPHI_LINK_TWO_INPUT  := $(MURPHI_LINK_TWO_SLOTS) TWO_SLOT_IN_DEPTH=2 TWO_SLOT_NP_DEPTH=1

# grant_pipeline.m runs
MURPHI_GRANT_ORDER     := COMPLETIONS=true  TRIGGERS=false NP_DEPTH=2 VC1_DEPTH=1 PH1_LIMIT=1 DRAIN_CHECK=true
MURPHI_GRANT_CHANNELS  := COMPLETIONS=false TRIGGERS=true  NP_DEPTH=1 VC1_DEPTH=2 PH1_LIMIT=2 DRAIN_CHECK=false

.PHONY: model model-selftest

model:
	@mkdir -p $(MURPHI_BUILD) && rm -f $(MURPHI_BUILD)/summary.txt
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_order     pass $(MURPHI_LINK_ORDER)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_trigger   pass $(MURPHI_LINK_TRIGGER)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_down      pass $(MURPHI_LINK_DOWN)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_requester pass $(MURPHI_LINK_REQUESTER)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_sources   pass $(MURPHI_LINK_SOURCES)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_lossy_down    pass $(MURPHI_LINK_LOSSY_DOWN)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_lossy_trigger pass $(MURPHI_LINK_LOSSY_TRIG)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_read_trigger  pass $(MURPHI_LINK_READ_TRIG)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_two_egress    pass $(MURPHI_LINK_TWO_EGRESS)
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL)  link_two_input     pass $(MURPHI_LINK_TWO_INPUT)
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) grant_order    pass $(MURPHI_GRANT_ORDER)
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) grant_channels pass $(MURPHI_GRANT_CHANNELS)
	@cat $(MURPHI_BUILD)/summary.txt

# Every variant breaks one design rule and must report the named error.
model-selftest:
	@mkdir -p $(MURPHI_BUILD) && rm -f $(MURPHI_BUILD)/summary.txt
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_epoch_first_piece "passed a posted write" \
	    $(MURPHI_LINK_ORDER) EPOCH_AT_LAST_PIECE=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_vc1_credit_at_crossbar \
	    "VC1 egress queue holds one TLP per source at most" \
	    $(MURPHI_LINK_SOURCES) VC1_CREDIT_AT_EGRESS=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_one_waiting_place \
	    "VC0 TLP started while a trigger waited" \
	    $(MURPHI_LINK_TRIGGER) SLOT_PER_CHANNEL=false VC1_FIRST=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_vc0_blind_to_vc1 \
	    "VC0 TLP started while a trigger waited" \
	    $(MURPHI_LINK_TRIGGER) VC1_FIRST=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_shared_place deadlock \
	    $(MURPHI_LINK_TRIGGER) SLOT_PER_CHANNEL=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_card_keeps_completion \
	    "completion matches no forwarded request" \
	    $(MURPHI_LINK_DOWN) CARD_FLUSH_ON_DOWN=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_card_keeps_dropped \
	    "old completion answers a new read" \
	    $(MURPHI_LINK_DOWN) CARD_FLUSH_ON_DOWN=false UNMATCHED_DROPPED=true
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_receive_kept \
	    "completion matches no forwarded request" \
	    $(MURPHI_LINK_DOWN) RX_FLUSH_ON_DOWN=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_no_dead_entries \
	    "a forwarded read is outstanding at its requester" \
	    $(MURPHI_LINK_REQUESTER) DEAD_ENTRIES=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_dead_tag_moves "second read forwarded for one tag" \
	    $(MURPHI_LINK_REQUESTER) DEAD_TAG_WAITS=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_initfc_early \
	    "slot A VC1 credit returned twice" \
	    $(MURPHI_LINK_REQUESTER) VC1_INITFC_WAITS=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_read_passes_input \
	    "read returned data older than the last write before it" \
	    $(MURPHI_LINK_ORDER) INPUT_POSTED_FIRST=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_completion_waits deadlock \
	    $(MURPHI_LINK_TWO_EGRESS) PASS_BLOCKED_READ=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_completion_first \
	    "a completion passed an older read that could go" \
	    $(MURPHI_LINK_TWO_EGRESS) OLDEST_READY_FIRST=false
	$(MURPHI_RUN) $(MURPHI_LINK_MODEL) bad_link_input_in_order deadlock \
	    $(MURPHI_LINK_TWO_INPUT) INPUT_CLASSES_APART=false
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) bad_grant_age_order \
	    "read granted past an older completion" \
	    $(MURPHI_GRANT_ORDER) AGE_ORDER=false
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) bad_grant_one_stall_cycle \
	    "eligibility withdrawn without a grant" \
	    $(MURPHI_GRANT_ORDER) STALL_CYCLES=1
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) bad_grant_one_stall_unwatched "grant from an empty queue" \
	    $(MURPHI_GRANT_ORDER) STALL_CYCLES=1 WATCH_ELIGIBILITY=false
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) bad_grant_return_lost \
	    "counter and card-held credit add up to the limit" \
	    $(MURPHI_GRANT_ORDER) RETURN_WITH_GRANT=false
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) bad_grant_epoch_first_piece \
	    "a released head has no posted request ahead of it" \
	    $(MURPHI_GRANT_ORDER) EPOCH_AT_LAST_PIECE=false
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) bad_grant_release_not_kept \
	    "a head with no posted request ahead of it is released" \
	    $(MURPHI_GRANT_ORDER) STICKY_RELEASE=false
	$(MURPHI_RUN) $(MURPHI_GRANT_MODEL) bad_grant_posted_first \
	    "only older entries pass an eligible VC0 head" \
	    $(MURPHI_GRANT_ORDER) OLDEST_FIRST=false
	@cat $(MURPHI_BUILD)/summary.txt
