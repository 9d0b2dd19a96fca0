# Hand-off views of each kit: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC

VIEW_BUILD ?= build/views
view_ihp_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_asap7_corners := SS TT FF
view_ihp_main := slow_1p08V_125C
view_asap7_main := SS
view_libs_ihp = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
view_libs_asap7 = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))

define view_targets
.PHONY: views-$(1)
views-$(1): flow-$(1)-final
	rm -rf $(VIEW_BUILD)/$(1)
	mkdir -p $(VIEW_BUILD)/$(1)
	$(foreach corner,$(view_$(1)_corners),\
	  VIEW_DB=$(call flow_results,$(1))/6_final.odb VIEW_SPEF=$(call flow_results,$(1))/6_final.spef \
	  VIEW_SDC=constraints/$(1)/landfall_func.sdc VIEW_OUT=$(VIEW_BUILD)/$(1) \
	  VIEW_CORNER=$(corner) VIEW_MAIN_CORNER=$(view_$(1)_main) "VIEW_LIBS=$(call view_libs_$(1),$(corner))" \
	  openroad -exit -no_init flow/scripts/views.tcl > $(VIEW_BUILD)/$(1)/views_$(corner).log 2>&1 &&) true
	cp $(call flow_results,$(1))/6_final.gds $(VIEW_BUILD)/$(1)/landfall_mpl.gds
	cp constraints/$(1)/*.sdc $(VIEW_BUILD)/$(1)/
endef

$(foreach kit,$(FLOW_KITS),$(eval $(call view_targets,$(kit))))
