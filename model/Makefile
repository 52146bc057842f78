# =============================================================================
# Makefile
# Model checking of the ordering protocol
# =============================================================================

OUT ?= ../build/model
RUN := ./run.sh $(OUT)

SECTOR_ERROR := writes to a sector out of acceptance order
DEP_ERROR    := dependency bits point at allocated entries

.PHONY: all messages pipeline clean

all: messages pipeline

# -----------------------------------------------------------------------------
# Message level
# -----------------------------------------------------------------------------

messages:
	$(RUN) lsq_messages messages_as_written stuck "$(SECTOR_ERROR)"
	$(RUN) lsq_messages messages_byte_order stuck pass SECTOR_CHECK=false
	$(RUN) lsq_messages messages_fixed stuck pass SECTOR_ORDER=true

# -----------------------------------------------------------------------------
# Slice pipeline
# -----------------------------------------------------------------------------

pipeline:
	$(RUN) lsq_pipeline pipeline_as_written stuttering "$(DEP_ERROR)"
	$(RUN) lsq_pipeline pipeline_hang stuttering deadlock DEP_CHECK=false ACCESSES=2
	$(RUN) lsq_pipeline pipeline_clear_wins stuttering "$(SECTOR_ERROR)" CLEAR_WINS=true
	$(RUN) lsq_pipeline pipeline_byte_order stuttering pass CLEAR_WINS=true SECTOR_CHECK=false
	$(RUN) lsq_pipeline pipeline_fixed stuttering pass CLEAR_WINS=true SECTOR_ORDER=true

clean:
	rm -rf $(OUT)
