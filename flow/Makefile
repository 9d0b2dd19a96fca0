# Hardening on OpenROAD-flow-scripts, in one build folder for each kit

# The including Makefile keeps its own default goal
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build
FLOW_ARGS ?=
FLOW_PYTHON ?= python3

FLOW_KITS := ihp asap7
FLOW_STAGES := synth floorplan gp dp cts grt route final

flow_work = $(abspath $(FLOW_BUILD))/$(1)
flow_platform_ihp := ihp-sg13g2
flow_platform_asap7 := asap7
flow_results = $(call flow_work,$(1))/results/$(flow_platform_$(1))/landfall_$(1)/base
# The flow's steps of a stage are independent goals, so they run one at a
# time even when the caller runs kits side by side with -j
flow_make = cd $(FLOW_ROOT) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(call flow_work,$(1)) $(FLOW_ARGS)

# Steps, product and predecessor of each stage
flow_steps_synth := do-yosys-canonicalize do-yosys do-1_synth
flow_steps_floorplan := do-floorplan
flow_steps_gp := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
flow_steps_dp := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
flow_steps_cts := do-cts
flow_steps_grt := do-5_1_grt
flow_steps_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
flow_steps_final := do-6_1_fill do-6_1_fill.sdc run do-6_final.sdc do-6_report elapsed do-gds \
  RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/slew_eco.tcl RUN_LOG_NAME_STEM=6_1_slew

flow_product_synth := 1_synth.odb
flow_product_floorplan := 2_floorplan.odb
flow_product_gp := 3_3_place_gp.odb
flow_product_dp := 3_place.odb
flow_product_cts := 4_cts.odb
flow_product_grt := 5_1_grt.odb
flow_product_route := 5_route.odb
flow_product_final := 6_final.gds

flow_before_floorplan := synth
flow_before_gp := floorplan
flow_before_dp := gp
flow_before_cts := dp
flow_before_grt := cts
flow_before_route := grt
flow_before_final := route

# CI stops after global placement, the trial after detailed placement
.PHONY: flow-ci flow-trial flow-clean
flow-ci: $(foreach kit,$(FLOW_KITS),flow-$(kit)-gp)
flow-trial: $(foreach kit,$(FLOW_KITS),flow-$(kit)-dp)
flow-clean:
	rm -rf $(foreach kit,$(FLOW_KITS),$(call flow_work,$(kit)))

.PHONY: FORCE
FORCE:

# Stage stamps
# stage_hash.py rewrites a stage's stamp only when the hash of its inputs
# changes, so make sees the stage as out of date exactly then. Each hash
# covers the stages before it, so a stage follows its predecessor by order
# alone.
define flow_stamps
$(foreach stage,$(FLOW_STAGES),$(call flow_work,$(1))/stamps/$(stage)) &: FORCE
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/stage_hash.py --root $(FLOW_ROOT) --flow-home $(FLOW_HOME) \
	  --config $(FLOW_ROOT)/flow/$(1)/config.mk --work $(call flow_work,$(1)) -- $(FLOW_ARGS)
endef

# Stages of a kit, as flow-KIT-STAGE
define flow_stage
.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2): $(call flow_results,$(1))/$(flow_product_$(2))

$(call flow_results,$(1))/$(flow_product_$(2)): $(call flow_work,$(1))/stamps/$(2) \
  | $(if $(flow_before_$(2)),$(call flow_results,$(1))/$(flow_product_$(flow_before_$(2))))
	rm -f $$@
	$(call flow_make,$(1)) $(flow_steps_$(2))
	test -f $$@
endef

$(foreach kit,$(FLOW_KITS),$(eval $(call flow_stamps,$(kit))))
$(foreach kit,$(FLOW_KITS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(kit),$(stage)))))

.DEFAULT_GOAL := $(flow_default_goal)
