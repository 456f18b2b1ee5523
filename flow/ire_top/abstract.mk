PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 2

PARTITIONS     = ire_slice ire_project
PARTITION_WORK = $(PROJECT_ROOT)/build/flow
ABSTRACT_DIR   = $(PROJECT_ROOT)/build/flow/abstracts
# Routed views by default. The top's early placement can run on placed ones,
# and ABSTRACT_STAGE_<partition> sets the stage of one partition alone.
ABSTRACT_STAGE ?= 6_final
# Revision A1 takes the flow variant a1 into a folder of its own
# (scripts/eco_a1.sh ire_top).
ABSTRACT_VARIANT ?= base

# Slew of the top's buffer at each partition clock pin, in ps.
ABSTRACT_CLOCK_SLEW ?= 15

placed_db = $(PARTITION_WORK)/$(1)/results/asap7/$(1)/$(ABSTRACT_VARIANT)/$(or $(ABSTRACT_STAGE_$(1)),$(ABSTRACT_STAGE)).odb

# Views are redone when the content of the database, this script or the
# partition's SDC changes. Their digest is rewritten only when it differs, so
# the views depend on that file rather than on the inputs' dates.
source_digest = $(ABSTRACT_DIR)/$(1).source
$(shell mkdir -p $(ABSTRACT_DIR))
$(foreach p,$(PARTITIONS),$(shell \
  digest=$$(test -f $(call placed_db,$(p)) && cat $(call placed_db,$(p)) $(PROJECT_ROOT)/flow/scripts/abstract.tcl $(PROJECT_ROOT)/flow/ire_top/abstract.mk \
    $(PROJECT_ROOT)/constraints/$(p).sdc | sha256sum | cut -d' ' -f1); \
  [ "$$digest" = "$$(cat $(call source_digest,$(p)) 2>/dev/null)" ] || echo "$$digest" > $(call source_digest,$(p))))

# Each view comes from an openroad session of its own with one corner loaded.
# The session runs in ORFS with the partition's own configuration, so that it
# reads the same Liberty and SDC as the partition flow, and it keeps its logs
# under the abstracts folder.
orfs_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(ABSTRACT_DIR)/work/$(1) \
  NUM_CORES=$(NUM_CORES) \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl \
  RUN_LOG_NAME_STEM=abstract_$(2) \
  ABSTRACT_CORNER=$(2) \
  ABSTRACT_DIR=$(ABSTRACT_DIR) \
  ABSTRACT_CLOCK_SLEW=$(ABSTRACT_CLOCK_SLEW) \
  ABSTRACT_ODB=$(call placed_db,$(1))

$(ABSTRACT_DIR)/%.source:
	@echo "abstracts: no $(ABSTRACT_STAGE) database of $*, run scripts/flow.sh $* first" >&2
	@exit 1

.PHONY: abstracts clean-abstracts
abstracts: $(foreach p,$(PARTITIONS),$(ABSTRACT_DIR)/$(p).lef $(foreach c,slow typical fast,$(ABSTRACT_DIR)/$(p)_$(c).lib))

define abstract_rules
$(ABSTRACT_DIR)/$(1).lef $(ABSTRACT_DIR)/$(1)_slow.lib &: $(call source_digest,$(1))
	$$(call orfs_run,$(1),slow)
	test -s $(ABSTRACT_DIR)/$(1).lef
	test -s $(ABSTRACT_DIR)/$(1)_slow.lib
	test -s $(ABSTRACT_DIR)/$(1)_slow.latency

$(ABSTRACT_DIR)/$(1)_fast.lib: $(call source_digest,$(1))
	$$(call orfs_run,$(1),fast)
	test -s $(ABSTRACT_DIR)/$(1)_fast.lib

$(ABSTRACT_DIR)/$(1)_typical.lib: $(call source_digest,$(1))
	$$(call orfs_run,$(1),typical)
	test -s $(ABSTRACT_DIR)/$(1)_typical.lib
endef
$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))

clean-abstracts:
	rm -rf $(ABSTRACT_DIR)
