# Model checks

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
PYTHON ?= python3
SBY ?= sby
BUILD ?= ../build/model
LIMIT ?= 300

# Runs of the message model and the pipeline model
RUNS := messages_link messages_indirect messages_join messages_buffer messages_room \
        messages_flits pipeline_data pipeline_buffer pipeline_room pipeline_order

messages_link_SOURCE := messages.m
messages_link_SETTINGS := CHECK_INDIRECT=false CHECK_LINK=true CHECK_FILL=true RESET_BUDGET=3

messages_indirect_SOURCE := messages.m
messages_indirect_SETTINGS :=

messages_join_SOURCE := messages.m
messages_join_SETTINGS := CHECK_JOIN=true VALUES=1

messages_buffer_SOURCE := messages.m
messages_buffer_SETTINGS := BANKS=1 ROWS=2

messages_room_SOURCE := messages.m
messages_room_SETTINGS := BANKS=1 ROWS=2 WB_DEPTH=1

# Both sides of the link together do not finish, so the stream issues two
# vectors to one bank and the link has one credit each way
messages_flits_SOURCE := messages.m
messages_flits_SETTINGS := CHECK_LINK=true VECTOR_BUDGET=2 BANKS=1 REQUEST_CREDITS=1 \
                           RESPONSE_CREDITS=1 REMOTE_DEPTH=1

pipeline_data_SOURCE := pipeline.m
pipeline_data_SETTINGS := CHECK_LIVENESS=false CHECK_FILL=false

pipeline_buffer_SOURCE := pipeline.m
pipeline_buffer_SETTINGS := CHECK_LIVENESS=false BANKS=1 ROWS=2 WB_DEPTH=3 \
                            DELIVERY_DEPTH=1 CHECK_RESET=true

pipeline_room_SOURCE := pipeline.m
pipeline_room_SETTINGS := CHECK_LIVENESS=false CHECK_FILL=false BANKS=1 ROWS=2 WB_DEPTH=1 \
                          DELIVERY_DEPTH=1

pipeline_order_SOURCE := pipeline.m
pipeline_order_SETTINGS := VALUES=1 CHECK_FILL=false

# Faults that a run must catch, and the error it must stop on
FAULTS := fault_shared_a fault_drain_early fault_fill_slot fault_core_reset_credits \
          fault_no_padding fault_no_generation fault_stale_generation \
          fault_response_across_reset \
          fault_messages_no_forward fault_messages_no_t3_compare \
          fault_messages_no_room_check fault_messages_flit_no_block \
          fault_messages_no_clear_on_reset \
          fault_pipeline_drain fault_bypass fault_age \
          fault_no_forward fault_no_t3_compare fault_read_past_buffer \
          fault_fill_past_buffer fault_drain_drops_merge fault_no_clear_on_reset \
          fault_no_room_check fault_room_ignores_t2 \
          fault_read_past_t3 fault_flit_no_block

fault_shared_a_SOURCE := messages.m
fault_shared_a_SETTINGS := $(messages_join_SETTINGS) SHARED_A=true
fault_shared_a_EXPECT := can step

fault_drain_early_SOURCE := messages.m
fault_drain_early_SETTINGS := DRAIN_EARLY=true
fault_drain_early_EXPECT := drain misses an earlier update

fault_fill_slot_SOURCE := messages.m
fault_fill_slot_SETTINGS := CHECK_FILL=true FILL_IGNORES_MASK=true
fault_fill_slot_EXPECT := fill and update write one bank slot

fault_core_reset_credits_SOURCE := messages.m
fault_core_reset_credits_SETTINGS := $(messages_link_SETTINGS) CREDITS_ON_CORE_RESET=true
fault_core_reset_credits_EXPECT := request credits are conserved

fault_no_padding_SOURCE := messages.m
fault_no_padding_SETTINGS := $(messages_link_SETTINGS) NO_PADDING=true
fault_no_padding_EXPECT := router sees a header inside a packet

fault_no_generation_SOURCE := messages.m
fault_no_generation_SETTINGS := $(messages_link_SETTINGS) NO_GENERATION_CHECK=true
fault_no_generation_EXPECT := of an old generation taken

fault_stale_generation_SOURCE := messages.m
fault_stale_generation_SETTINGS := $(messages_link_SETTINGS) STALE_GENERATION=true RESET_BUDGET=4
fault_stale_generation_EXPECT := of an old generation taken

fault_response_across_reset_SOURCE := messages.m
fault_response_across_reset_SETTINGS := $(messages_link_SETTINGS) KEEP_RESPONSE_ON_CORE_RESET=true
fault_response_across_reset_EXPECT := of an old generation taken

# Write-back buffer faults in the message model
fault_messages_no_forward_SOURCE := messages.m
fault_messages_no_forward_SETTINGS := NO_FORWARD=true
fault_messages_no_forward_EXPECT := update reads a stale word

fault_messages_no_t3_compare_SOURCE := messages.m
fault_messages_no_t3_compare_SETTINGS := NO_T3_COMPARE=true
fault_messages_no_t3_compare_EXPECT := update reads a stale word

fault_messages_no_room_check_SOURCE := messages.m
fault_messages_no_room_check_SETTINGS := $(messages_room_SETTINGS) NO_ROOM_CHECK=true
fault_messages_no_room_check_EXPECT := write-back buffer overflows

fault_messages_flit_no_block_SOURCE := messages.m
fault_messages_flit_no_block_SETTINGS := FLIT_NO_BLOCK=true
fault_messages_flit_no_block_EXPECT := flit and IROB grant one bank

fault_messages_no_clear_on_reset_SOURCE := messages.m
fault_messages_no_clear_on_reset_SETTINGS := $(messages_flits_SETTINGS) NO_CLEAR_ON_RESET=true
fault_messages_no_clear_on_reset_EXPECT := an entry survives a core reset

fault_pipeline_drain_SOURCE := pipeline.m
fault_pipeline_drain_SETTINGS := DRAIN_EARLY=true
fault_pipeline_drain_EXPECT := drain misses an earlier update

fault_bypass_SOURCE := pipeline.m
fault_bypass_SETTINGS := BYPASS_PAST_QUEUE=true QUEUE_DEPTH=2
fault_bypass_EXPECT := bank grants out of program order

fault_age_SOURCE := pipeline.m
fault_age_SETTINGS := AGE_BY_SLOT=true
fault_age_EXPECT := bank grants out of program order

# Write-back buffer faults, on the scope of pipeline_buffer
fault_no_forward_SOURCE := pipeline.m
fault_no_forward_SETTINGS := $(pipeline_buffer_SETTINGS) NO_FORWARD=true
fault_no_forward_EXPECT := update reads a stale word

fault_no_t3_compare_SOURCE := pipeline.m
fault_no_t3_compare_SETTINGS := $(pipeline_buffer_SETTINGS) NO_T3_COMPARE=true
fault_no_t3_compare_EXPECT := update reads a stale word

fault_read_past_buffer_SOURCE := pipeline.m
fault_read_past_buffer_SETTINGS := $(pipeline_buffer_SETTINGS) READ_PAST_BUFFER=true
fault_read_past_buffer_EXPECT := gather misses an earlier write

fault_fill_past_buffer_SOURCE := pipeline.m
fault_fill_past_buffer_SETTINGS := $(pipeline_buffer_SETTINGS) FILL_IGNORES_BUFFER=true
fault_fill_past_buffer_EXPECT := idle banks match the reference

fault_drain_drops_merge_SOURCE := pipeline.m
fault_drain_drops_merge_SETTINGS := $(pipeline_buffer_SETTINGS) DRAIN_DROPS_MERGE=true
fault_drain_drops_merge_EXPECT := idle banks match the reference

fault_no_clear_on_reset_SOURCE := pipeline.m
fault_no_clear_on_reset_SETTINGS := $(pipeline_buffer_SETTINGS) NO_CLEAR_ON_RESET=true
fault_no_clear_on_reset_EXPECT := an entry survives a core reset

# The search threads can meet the stale word at a gather or at the end-of-run
# check first, and either shows the fault
fault_read_past_t3_SOURCE := pipeline.m
fault_read_past_t3_SETTINGS := $(pipeline_buffer_SETTINGS) READ_PAST_T3=true
fault_read_past_t3_EXPECT := gather misses an earlier write\|idle banks match the reference

fault_flit_no_block_SOURCE := pipeline.m
fault_flit_no_block_SETTINGS := $(pipeline_buffer_SETTINGS) FLIT_NO_BLOCK=true
fault_flit_no_block_EXPECT := flit and IROB grant one bank

# The room faults need fewer entries than rows, so they run on pipeline_room
fault_no_room_check_SOURCE := pipeline.m
fault_no_room_check_SETTINGS := $(pipeline_room_SETTINGS) NO_ROOM_CHECK=true
fault_no_room_check_EXPECT := write-back buffer overflows

fault_room_ignores_t2_SOURCE := pipeline.m
fault_room_ignores_t2_SETTINGS := $(pipeline_room_SETTINGS) ROOM_IGNORES_T2=true
fault_room_ignores_t2_EXPECT := write-back buffer overflows

.SECONDEXPANSION:
.PHONY: model model-faults rates queue
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin

model: $(RUNS:%=$(BUILD)/%.log) rates queue

model-faults: $(FAULTS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# Copy the model and set the run's constants
$(BUILD)/%.m: $$($$*_SOURCE) Makefile | $(BUILD)
	cp $< $@
	for setting in $($*_SETTINGS); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@; \
	  grep -q "^  $$name: $$value;" $@ || { echo "no constant $$name in $<"; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes when the verifier ends without an error inside the limit
$(RUNS:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking $*"
	timeout $(LIMIT) $< > $@.part || { tail -40 $@.part; exit 1; }
	mv $@.part $@
	@grep -E "No error found|states, .* rules fired" $@

# A fault run passes when the verifier stops on the expected error
$(FAULTS:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking that $* is caught"
	! timeout $(LIMIT) $< > $@.part
	grep -q "$($*_EXPECT)" $@.part || { tail -40 $@.part; exit 1; }
	mv $@.part $@
	@echo "caught: $($*_EXPECT)"

rates: | $(BUILD)
	$(PYTHON) indirect_loop.py | tee $(BUILD)/rates.log
	$(PYTHON) update_path.py | tee $(BUILD)/update_rates.log

# Prove the input queue against a reference queue
queue: | $(BUILD)
	@echo "proving the input queue"
	$(SBY) -f -d $(BUILD)/queue queue.sby > $(BUILD)/queue.log || { tail -20 $(BUILD)/queue.log; exit 1; }
	@grep "DONE" $(BUILD)/queue.log
