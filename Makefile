# Landfall-MPL: model, bench, hardening, views and sign-off

PYTHON ?= python3
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 6

include flow/Makefile
include flow/views.mk

.PHONY: test ci model-test tables cases checks-selftest four-state slvt trial signoff release views

test: ci

# Model
model-test:
	$(PYTHON) -m pytest -q model/tests

tables:
	$(PYTHON) -m model.gen_tables

cases:
	$(PYTHON) -m model.gen_cases

# Per kit: bench and mutants from the sources alone, constraints and taps
# and the floorplan and scan targets on the placed database, and the whole
# sign-off on the final layout
define kit_targets
.PHONY: bench-$(1) early-$(1) floorplan-$(1) signoff-$(1) release-$(1) final-checks-$(1)
bench-$(1):
	signoff run signoff/landfall_$(1).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/$(1)-bench

early-$(1): flow-$(1)-gp
	signoff run signoff/landfall_$(1).toml --early $(call flow_results,$(1))/3_3_place_gp.odb \
	  --out $(SIGNOFF_OUT)/$(1)-early

floorplan-$(1): flow-$(1)-gp
	$(PYTHON) checks/floorplan.py $(1) $(call flow_results,$(1))/3_3_place_gp.odb

signoff-$(1): flow-$(1)-final views-$(1)
	signoff run signoff/landfall_$(1).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1)
	$(MAKE) --no-print-directory final-checks-$(1)

# The release run: every bar, nothing open
release-$(1): flow-$(1)-final views-$(1)
	signoff run signoff/landfall_$(1).toml --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1)-release
	$(MAKE) --no-print-directory final-checks-$(1)

# The project's own checks on the final layout
final-checks-$(1): flow-$(1)-final
	$(PYTHON) checks/floorplan.py --final $(1) $(call flow_results,$(1))/6_final.odb
	$(PYTHON) checks/scan_shift.py $(1) $(call flow_results,$(1))/6_final.v --work $(SIGNOFF_OUT)/$(1)-scan
	$(PYTHON) checks/gating.py $(1) $(call flow_results,$(1))/6_final.v
	$(PYTHON) checks/power.py $(1) $(call flow_results,$(1))/6_final.odb --work $(SIGNOFF_OUT)/$(1)-power
endef

$(foreach kit,$(FLOW_KITS),$(eval $(call kit_targets,$(kit))))

# Four-state simulation of the synthesized IHP netlist after reset
four-state: flow-ihp-synth
	$(PYTHON) checks/four_state.py $(call flow_results,ihp)/1_2_yosys.v

# Register port under cfg_rst_n falling across the request edge, on a
# synthesized netlist of the port with its delays
.PHONY: reset-race-ihp reset-race-asap7
reset-race-ihp:
	$(PYTHON) checks/reset_race.py ihp rtl/lf_cfg_port.sv

reset-race-asap7:
	$(PYTHON) checks/reset_race.py asap7 rtl/lf_cfg_port.sv

# SLVT share of the placed ASAP7 database, and of the final one
slvt: flow-asap7-gp
	$(PYTHON) checks/slvt.py $(call flow_results,asap7)/3_3_place_gp.odb

final-checks-asap7: slvt-final
.PHONY: slvt-final
slvt-final: flow-asap7-final
	$(PYTHON) checks/slvt.py $(call flow_results,asap7)/6_final.odb

checks-selftest: flow-ihp-gp flow-asap7-gp
	bash checks/selftest.sh ihp $(call flow_results,ihp)/3_3_place_gp.odb $(call flow_results,asap7)/3_3_place_gp.odb

# The integration notes' tables against the committed views
.PHONY: doc-tables
doc-tables:
	$(PYTHON) doc/pin_tables.py ihp --check
	$(PYTHON) doc/pin_tables.py asap7 --check

# CI: both kits to global placement side by side, then the checks
ci: model-test doc-tables
	$(MAKE) --no-print-directory -j 2 flow-ihp-gp flow-asap7-gp
	$(MAKE) --no-print-directory early-ihp early-asap7 floorplan-ihp floorplan-asap7 four-state slvt checks-selftest
	$(MAKE) --no-print-directory reset-race-ihp reset-race-asap7
	$(MAKE) --no-print-directory bench-ihp
	$(MAKE) --no-print-directory bench-asap7

# Trial: both kits through detailed placement
trial:
	$(MAKE) --no-print-directory -j 2 flow-ihp-dp flow-asap7-dp

# Sign-off: both kits to GDS, hand-off views, then every check
signoff: signoff-ihp signoff-asap7

release: release-ihp release-asap7

views: $(foreach level,$(view_levels),views-$(level))
