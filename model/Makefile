# Murphi models of the per-sector ordering rules

BUILD := ../build/model
CHECK := ./check_model.sh $(BUILD)

.PHONY: all messages pipeline clean

all: messages pipeline

# Message model and one fault per property
messages:
	$(CHECK) sector_messages.m
	$(CHECK) sector_messages.m HOLD_READ_BEHIND_WRITE=false "one entry owns a sector's data"
	$(CHECK) sector_messages.m FREE_AT_WRITE_COMMAND=false "one entry owns a sector's data"
	$(CHECK) sector_messages.m READS_WAIT_FOR_WRITES=false "old value differs"
	$(CHECK) sector_messages.m WRITE_FROM_MERGE_SLOT=false "DRAM ends with the arrival-order result" any
	$(CHECK) sector_messages.m RESPONSES_IN_ORDER=false "sector responds out of arrival order"
	$(CHECK) sector_messages.m PARTIAL_WRITE_GROUPS=false "deadlock"

# Pipeline model, the plan as first written and one fault per property
pipeline:
	$(CHECK) sector_pipeline.m
	$(CHECK) sector_pipeline.m FORWARD_RULE=1 "old value differs"
	$(CHECK) sector_pipeline.m CLOSE_AT_SCHEDULE=false "joins an entry whose write has left"
	$(CHECK) sector_pipeline.m NEW_ENTRY_AT_CLOSED=false "sector completes out of arrival order"
	$(CHECK) sector_pipeline.m WRITE_WAITS_FOR_JOINS=false "write burst reads an incomplete merge slot"
	$(CHECK) sector_pipeline.m SEND_AFTER_SCHEDULE=false "joins an entry whose write has left"
	$(CHECK) sector_pipeline.m FORWARD_RULE=0 "merge slot without its predecessor's result"
	$(CHECK) sector_pipeline.m HOLD_READ_BEHIND_WRITE=false "one entry owns a sector's data"
	$(CHECK) sector_pipeline.m WRITE_FROM_MERGE_SLOT=false "DRAM ends with the arrival-order result" any
	$(CHECK) sector_pipeline.m PARTIAL_WRITE_GROUPS=false "every atomic completes and is written back"

clean:
	rm -rf $(BUILD)
