# Release 1.1 functional ECO on the routed databases of both kits

ECO_VARIANT := eco1
ECO_BUILD := $(abspath $(FLOW_BUILD))/eco
ECO_SOURCE := $(ECO_BUILD)/src
eco_results = $(call flow_work,$(1))/results/$(flow_platform_$(1))/landfall_$(1)/$(ECO_VARIANT)

# Nets with wires on the two lowest routing layers within this distance (um)
# of a new cell are routed again with it: about four sites on IHP and nine
# on ASAP7
eco_margin_ihp := 2.0
eco_margin_asap7 := 0.5

# Placement of the new cells and buffering of long connections
# IHP places the new cells in groups joined by new nets, each at the median
# of its outside pins, and buffers every new load over 150 um from its
# driver. Such a branch costs a weak gate about 0.3 ns at the slow corner,
# and every driver that the cones reuse has at least 0.8 ns in the base.
# ASAP7 closed with its cones next to their loads and no buffers, so it
# keeps that placement.
eco_placement_ihp := groups
eco_placement_asap7 := loads
eco_buffer_length_ihp := 150
eco_buffer_length_asap7 := 0
eco_buffer_ihp := sg13g2_buf_4
eco_buffer_asap7 :=
eco_make = $(call flow_make,$(1)) FLOW_VARIANT=$(ECO_VARIANT) \
  LANDFALL_DESIGN=$(FLOW_ROOT)/designs/landfall_$(1)_$(ECO_VARIANT).json

# Patched sources
# The frozen RTL and bench stay as they are. The patches are applied to a
# copy, which the ECO's synthesis, bench and sign-off read.
.PHONY: eco-src
eco-src: $(ECO_SOURCE)/.applied

$(ECO_BUILD)/stamps/src: FORCE
	cd $(FLOW_ROOT) && $(FLOW_PYTHON) flow/content_stamp.py $@ eco rtl tb

$(ECO_SOURCE)/.applied: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && for patch in $(FLOW_ROOT)/eco/*.patch; do patch -p1 --quiet --forward < $$patch || exit 1; done
	touch $@

# Synthesis follows the patched RTL alone, not the bench
$(ECO_BUILD)/stamps/rtl: $(ECO_SOURCE)/.applied FORCE
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/content_stamp.py $@ $(ECO_SOURCE)/rtl

# Stages of the ECO of a kit
# Synthesis of the patched RTL with the base's settings, then the ECO on the
# base's final database, then the flow's final report and GDS.
define eco_stages
.PHONY: eco-$(1)-synth eco-$(1)
eco-$(1)-synth: $(call eco_results,$(1))/1_2_yosys.v
eco-$(1): $(call eco_results,$(1))/6_final.gds

$(call eco_results,$(1))/1_2_yosys.v: $(ECO_BUILD)/stamps/rtl $(call flow_work,$(1))/stamps/synth
	rm -f $$@
	$(call eco_make,$(1)) do-yosys-canonicalize do-yosys
	test -f $$@

$(ECO_BUILD)/stamps/eco-$(1): FORCE
	cd $(FLOW_ROOT) && $(FLOW_PYTHON) flow/content_stamp.py $$@ flow/$(1)/config.mk flow/eco.mk \
	  flow/scripts/eco.py flow/scripts/eco_*.tcl flow/eco_markers.py checks/liberty.py checks/gating.py

$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/6_final.gds \
  $(ECO_BUILD)/stamps/eco-$(1)
	rm -f $(call eco_results,$(1))/6_1_fill.odb $(call eco_results,$(1))/6_final.odb $$@ $(call eco_results,$(1))/eco_extra.txt
	$(call eco_make,$(1)) LANDFALL_ECO_CHECK_BASE=1 run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_check.tcl \
	  RUN_LOG_NAME_STEM=5_eco_check_base
	for attempt in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  before=$$$$(cat $(call eco_results,$(1))/eco_extra.txt 2>/dev/null | wc -l); \
	  $(call eco_make,$(1)) LANDFALL_KIT=$(1) LANDFALL_ECO_PREFIX=$(ECO_VARIANT) LANDFALL_ECO_INSERTED="scan_out*" \
	    LANDFALL_ECO_MARGIN=$(eco_margin_$(1)) LANDFALL_ECO_PLACEMENT=$(eco_placement_$(1)) \
	    LANDFALL_ECO_BUFFER_LENGTH=$(eco_buffer_length_$(1)) LANDFALL_ECO_BUFFER=$(eco_buffer_$(1)) \
	    LANDFALL_ECO_NETLIST=$(call eco_results,$(1))/1_2_yosys.v \
	    LANDFALL_ECO_REPORT=$(call eco_results,$(1))/eco.json \
	    LANDFALL_ECO_NETS=$(call eco_results,$(1))/eco_nets.txt \
	    LANDFALL_ECO_EXTRA=$(call eco_results,$(1))/eco_extra.txt \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.py RUN_LOG_NAME_STEM=5_eco_$$$$attempt; \
	  if test -f $(call eco_results,$(1))/6_1_fill.odb; then \
	    $(call eco_make,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=5_eco_check_$$$$attempt; \
	    $(FLOW_PYTHON) $(FLOW_ROOT)/flow/eco_markers.py \
	      --base $(call flow_work,$(1))/reports/$(flow_platform_$(1))/landfall_$(1)/$(ECO_VARIANT)/eco_check_base.rpt \
	      $(call flow_work,$(1))/reports/$(flow_platform_$(1))/landfall_$(1)/$(ECO_VARIANT)/eco_check_drc.rpt \
	      $(call eco_results,$(1))/eco_nets.txt $(call eco_results,$(1))/eco_nets.neighbours \
	      $(call eco_results,$(1))/eco_extra.txt; \
	    case $$$$? in 0) break;; 2) rm $(call eco_results,$(1))/6_1_fill.odb;; *) exit 1;; esac; \
	  else \
	    after=$$$$(cat $(call eco_results,$(1))/eco_extra.txt 2>/dev/null | wc -l); \
	    test $$$$after -gt $$$$before || exit 1; \
	  fi; \
	done
	test -f $(call eco_results,$(1))/6_1_fill.odb
	$(call eco_make,$(1)) do-6_report do-gds
	test -f $$@
endef

$(foreach kit,$(FLOW_KITS),$(eval $(call eco_stages,$(kit))))
