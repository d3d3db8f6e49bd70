# Hand-off views of the final layout, and their own check

VIEWS     ?= build/views
NUM_CORES ?= 4

VIEW_CORNERS = SS FF
VIEW_MODES   = func shift
# The 1.0 GHz grade's clk_core period (ps), which its functional SDCs name
VIEW_PERIOD  = 1000
VIEW_FILES   = $(VIEWS)/ele.gds $(VIEWS)/ele.lef $(VIEWS)/ele.v $(VIEWS)/ele_SS.spef \
               $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ele_$(mode)_$(corner).sdc)) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ele_func_$(VIEW_PERIOD)ps_$(corner).sdc) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ele_$(corner).lib)

# One tool session with its log; the log's tail shows on a failure
view_session = $(1) > $(VIEWS)/work/$(2).log 2>&1 || { tail -20 $(VIEWS)/work/$(2).log; exit 1; }
OPENROAD_VIEW = openroad -no_init -no_splash -threads 1 -exit
STA_VIEW      = sta -no_init -threads 1 -exit

.PHONY: views check-views test-check-views

# Every view is written afresh from the final database, sessions running
# NUM_CORES at a time, each on one thread
views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(NUM_CORES) $(VIEW_FILES)

$(VIEWS)/ele.gds:
	cp $(RESULTS)/6_final.gds $@

$(VIEWS)/ele.lef:
	$(call view_session,VIEWS_DB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS) $(OPENROAD_VIEW) scripts/views/write_abstract.tcl,abstract)
	python3 scripts/views/finish_lef.py $(VIEWS)/work/ele_raw.lef $(VIEWS)/work/layout.txt $@

# ele.v and ele_lvs.v
$(VIEWS)/ele.v:
	$(call view_session,VIEWS_DB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS) $(OPENROAD_VIEW) scripts/views/write_netlists.tcl,netlists)

# ele_SS.spef and ele_FF.spef, from one extraction
$(VIEWS)/ele_SS.spef:
	$(call view_session,VIEWS_DB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS) $(OPENROAD_VIEW) scripts/views/extract_spef.tcl,spef)

# The grade's functional SDCs also leave a copy without set_driving_cell in
# work/ for the timing models. The port budgets' reference registers are the
# ones that the hold step picked. An ELE_CLK_CORE_PERIOD_PS left in the shell
# is cleared for the grade's files.
PORT_REFERENCE = $(abspath $(RESULTS))/5_2_port_reference.tcl

define view_sdc
$(VIEWS)/ele_%_$(1).sdc: $(VIEWS)/ele.v $(VIEWS)/ele_SS.spef
	$$(call view_session,VIEWS_CORNER=$(1) VIEWS_MODE=$$* VIEWS_NETLIST=$(VIEWS)/ele.v \
	    VIEWS_SPEF=$(VIEWS)/ele_$(1).spef VIEWS_OUT=$(VIEWS) ELE_PORT_REFERENCE=$(PORT_REFERENCE) \
	    ELE_CLK_CORE_PERIOD_PS= $$(STA_VIEW) scripts/views/write_sdc.tcl,sdc_$$*_$(1))

$(VIEWS)/ele_func_$(VIEW_PERIOD)ps_$(1).sdc: $(VIEWS)/ele.v $(VIEWS)/ele_SS.spef
	$$(call view_session,VIEWS_CORNER=$(1) VIEWS_MODE=func VIEWS_NETLIST=$(VIEWS)/ele.v \
	    VIEWS_SPEF=$(VIEWS)/ele_$(1).spef VIEWS_OUT=$(VIEWS) ELE_PORT_REFERENCE=$(PORT_REFERENCE) \
	    ELE_CLK_CORE_PERIOD_PS=$(VIEW_PERIOD) $$(STA_VIEW) scripts/views/write_sdc.tcl,sdc_func_$(VIEW_PERIOD)ps_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(corner))))

$(VIEWS)/ele_%.lib: $(VIEWS)/ele_func_%.sdc
	$(call view_session,VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS)/ele.v VIEWS_SPEF=$(VIEWS)/ele_$*.spef \
	    VIEWS_OUT=$(VIEWS) $(STA_VIEW) scripts/views/write_model.tcl,model_$*)

check-views:
	python3 scripts/check_views.py --views $(VIEWS) --results $(RESULTS) --threads $(NUM_CORES)

# The FF clock-to-output and 1.0 GHz SDC items against deliberately bad
# inputs, from the views and sessions of an earlier check-views
test-check-views:
	python3 scripts/views/test_check_views.py $(VIEWS)
