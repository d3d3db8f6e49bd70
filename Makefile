# Wismar-ELE build

FLOW_BUILD ?= build/flow
NUM_CORES  ?= 4

# The platform overwrites DONT_USE_CELLS, so the flow gets it on the command
# line. DFFHQx4 has no scan twin.
ELE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(abspath $(FLOW_BUILD)) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(ELE_DONT_USE)"

.PHONY: synth floorplan place ci-place

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Placement gate for CI: the flow through placement, then the checks on the
# placed design and on the floorplan and scan targets
ci-place: place
	$(ORFS) run RUN_SCRIPT=flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
