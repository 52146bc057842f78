# =============================================================================
# Makefile
# Model checking of the ordering protocol
# =============================================================================

OUT ?= ../build/model
RUN := ./run.sh $(OUT)

SECTOR_ERROR    := writes to a sector out of acceptance order
DEP_ERROR       := dependency bits point at allocated entries
CANDIDATE_ERROR := candidate registers hold ready entries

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
	$(RUN) lsq_pipeline pipeline_as_written stuttering "$(DEP_ERROR)" CLEAR_WINS=false
	$(RUN) lsq_pipeline pipeline_hang stuttering deadlock CLEAR_WINS=false DEP_CHECK=false ACCESSES=2
	$(RUN) lsq_pipeline pipeline_lost_clear stuttering "$(DEP_ERROR)" ALLOC_CLEAR=false
	$(RUN) lsq_pipeline pipeline_short_hold stuttering "$(CANDIDATE_ERROR)" EMPTY_HOLD=1
	$(RUN) lsq_pipeline pipeline_clear_wins stuttering "$(SECTOR_ERROR)" SECTOR_CHECK=true
	$(RUN) lsq_pipeline pipeline_byte_order stuttering pass
	$(RUN) lsq_pipeline pipeline_fixed stuttering pass SECTOR_ORDER=true SECTOR_CHECK=true

clean:
	rm -rf $(OUT)
