# whole sign-off of both levels from the sources: partition to GDS and views, top to GDS, the
# sign-off command on each level, then the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-partition signoff-top signoff-checks

signoff: signoff-partition signoff-top signoff-checks

signoff-partition:
	$(MAKE) --no-print-directory partition
	signoff run signoff/$(PARTITION).toml --out $(SIGNOFF_OUT)/$(PARTITION)

# the top's level check reads the partition's run above
signoff-top: signoff-partition
	$(MAKE) --no-print-directory top
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT)/$(TOP)

signoff-checks: signoff-top
	$(MAKE) --no-print-directory xcheck partition-equiv top-check
	$(FLOORPLAN_CHECK) --level partition --def $(PARTITION_RESULTS)/3_place.def --config flow/$(PARTITION)/config.mk
