# Hand-off views of each kit: GDS, LEF, Liberty, netlists, SPEF and SDC

VIEW_BUILD ?= build/views
VIEW_PYTHON ?= python3
view_modes := func shift

# Corners
# IHP's reference extraction rules are nominal. The kit's minimum and
# maximum rule sets lie about 11% from them in capacitance, which the slow
# and fast corners take. ASAP7 has one set of rules for every corner.
view_ihp_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_ihp_rules := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
view_ihp_scale_slow_1p08V_125C := 1.12
view_ihp_scale_typ_1p20V_25C := 1.0
view_ihp_scale_fast_1p32V_m40C := 0.88
view_ihp_via_rc :=
view_libs_ihp = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib

view_asap7_corners := SS TT FF
view_asap7_rules := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
view_asap7_scale_SS := 1.0
view_asap7_scale_TT := 1.0
view_asap7_scale_FF := 1.0
view_asap7_via_rc := $(FLOW_HOME)/platforms/asap7/setRC.tcl
view_libs_asap7 = $(sort $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))

# Committed views, which sign-off compares with a fresh build
view_committed = views/$(1)/landfall_mpl.lef $(foreach corner,$(view_$(call view_kit,$(1))_corners),views/$(1)/landfall_mpl_$(corner).lib) \
  $(foreach mode,$(view_modes),views/$(1)/landfall_mpl_$(mode).sdc)

# Levels: one final layout of each kit
view_levels := ihp asap7
view_kit = $(firstword $(subst -, ,$(1)))
view_results = $(call flow_results,$(1))
view_layout = flow-$(1)-final

view_env = VIEW_DB=$(call view_results,$(1))/6_final.odb VIEW_OUT=$(VIEW_BUILD)/$(1) VIEW_TARGET=views-$(1)
view_run = openroad -exit -no_init -threads 1 flow/scripts/$(1).tcl > $(2) 2>&1 || (tail -20 $(2); false)

# Each corner's parasitics and timing model in a session of its own
define view_corner
.PHONY: views-$(1)-$(2)
views-$(1)-$(2): views-$(1)-folder
	$(call view_env,$(1)) VIEW_CORNER=$(2) VIEW_LIBS="$(call view_libs_$(3),$(2))" VIEW_RULES=$(view_$(3)_rules) \
	  VIEW_CAP_SCALE=$(view_$(3)_scale_$(2)) VIEW_VIA_RC=$(view_$(3)_via_rc) VIEW_SDC=constraints/$(3)/landfall_func.sdc \
	  $(call view_run,views_corner,$(VIEW_BUILD)/$(1)/corner_$(2).log)
endef

# The SDC of each mode, resolved with every corner loaded
define view_mode
.PHONY: views-$(1)-sdc-$(2)
views-$(1)-sdc-$(2): $(foreach corner,$(view_$(3)_corners),views-$(1)-$(corner))
	$(call view_env,$(1)) VIEW_MODE=$(2) VIEW_SDC=constraints/$(3)/landfall_$(2).sdc VIEW_CORNERS="$(view_$(3)_corners)" \
	  $(foreach corner,$(view_$(3)_corners),VIEW_LIBS_$(corner)="$(call view_libs_$(3),$(corner))") \
	  $(call view_run,views_sdc,$(VIEW_BUILD)/$(1)/sdc_$(2).log)
endef

define view_targets
.PHONY: views-$(1) views-$(1)-folder views-$(1)-layout views-$(1)-build views-$(1)-check views-$(1)-selftest views-$(1)-update
views-$(1): views-$(1)-check views-$(1)-selftest

views-$(1)-folder: $(call view_layout,$(1))
	rm -rf $(VIEW_BUILD)/$(1)
	mkdir -p $(VIEW_BUILD)/$(1)

views-$(1)-layout: views-$(1)-folder
	$(call view_env,$(1)) $(call view_run,views_layout,$(VIEW_BUILD)/$(1)/layout.log)

views-$(1)-build: views-$(1)-layout $(foreach mode,$(view_modes),views-$(1)-sdc-$(mode))
	cp $(call view_results,$(1))/6_final.gds $(VIEW_BUILD)/$(1)/landfall_mpl.gds

views-$(1)-check: views-$(1)-build
	$(VIEW_PYTHON) checks/views.py $(call view_kit,$(1)) $(VIEW_BUILD)/$(1) $(call view_results,$(1))/6_final.odb \
	  --target views-$(1)

views-$(1)-selftest: views-$(1)-build
	bash checks/views_selftest.sh $(call view_kit,$(1)) $(VIEW_BUILD)/$(1) $(call view_results,$(1))/6_final.odb views-$(1)

# After a change of the layout or the scripts, the committed views follow
views-$(1)-update: views-$(1)-build
	mkdir -p views/$(1)
	cp $(foreach file,$(call view_committed,$(1)),$(VIEW_BUILD)/$(1)/$(notdir $(file))) views/$(1)/
endef

$(foreach level,$(view_levels),$(eval $(call view_targets,$(level))))
$(foreach level,$(view_levels),$(foreach corner,$(view_$(call view_kit,$(level))_corners),\
  $(eval $(call view_corner,$(level),$(corner),$(call view_kit,$(level))))))
$(foreach level,$(view_levels),$(foreach mode,$(view_modes),$(eval $(call view_mode,$(level),$(mode),$(call view_kit,$(level))))))
