# PTM hand-off views and final targets

HANDOFF ?= $(PTM_BUILD)/handoff
VIEWS_WORK ?= $(PTM_BUILD)/views
FINAL_DIR ?= $(PTM_BUILD)
FINAL_MADE ?= $(PTM_BUILD)/final.gds
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/ptm_$(corner).lib)
VIEW_SCRIPTS ?=
VIEW_COPIES := $(HANDOFF)/ptm.v $(HANDOFF)/ptm.spef $(HANDOFF)/ptm_slow.spef $(HANDOFF)/ptm_fast.spef \
	$(HANDOFF)/ptm.gds $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc

.PHONY: views check-targets check-targets-bad

views: $(HANDOFF)/ptm.lef $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_SCRIPTS)
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > SHA256SUMS
	@echo "views: $(words $^) files in $(HANDOFF), sums in SHA256SUMS"

# Run one view session with its log and run time
define run_view
	@mkdir -p $(PTM_LOGS) $(PTM_REPORTS)
	@echo "views: $(1)"
	@start=$$(date +%s); \
	VIEW=$(1) FINAL_DIR=$(FINAL_DIR) VIEWS_SDC=$(VIEWS_WORK)/func_views.sdc HANDOFF_DIR=$(HANDOFF) \
		$(OPENROAD) -no_init -exit flow/views.tcl > $(PTM_LOGS)/views_$(1).log 2>&1 || { tail -20 $(PTM_LOGS)/views_$(1).log; echo "views: $(1) failed, see $(PTM_LOGS)/views_$(1).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); echo "views_$(1) $$seconds" >> $(PTM_REPORTS)/runtime.txt; echo "views: $(1) took $$seconds s"
	@test -s $@ || { echo "views: $(1) wrote no $@"; exit 1; }
endef

# Drop the driving cell from a copy of the functional constraints. The models are timed from the
# port itself, and the chip puts its own driver in front.
$(VIEWS_WORK)/func_views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@sed -E '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@echo "views: $@ written, $$(( $$(wc -l < $<) - $$(wc -l < $@) )) driving cell lines dropped"

# Abstract and one timing model for each corner, each in a session of its own
$(HANDOFF)/ptm.lef: $(FINAL_MADE) flow/views.tcl flow/setup.tcl
	$(call run_view,abstract)

$(HANDOFF)/ptm_%.lib: $(FINAL_MADE) $(VIEWS_WORK)/func_views.sdc flow/views.tcl flow/annotation.tcl flow/setup.tcl
	$(call run_view,$(firstword $(subst _, ,$*)))

# Netlist, parasitics, GDS and constraints as they stand. ptm.spef is the typical corner's.
$(HANDOFF)/ptm.%: $(FINAL_MADE)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/final.$* $@

$(HANDOFF)/ptm_%.spef: $(FINAL_MADE)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/final_$*.spef $@

$(HANDOFF)/eco/%: eco/%
	@mkdir -p $(@D)
	cp $< $@

# Fix the clk period of the revision at the top of the functional constraints
HANDOFF_PERIOD = $(or $(CLK_PERIOD),7.407)
$(HANDOFF)/func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@{ head -1 $<; echo "set ::CLK_PERIOD $(HANDOFF_PERIOD)"; tail -n +2 $<; } > $@
	@echo "views: $@ written with clk at $(HANDOFF_PERIOD) ns"

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Targets that sign-off does not measure, on the final database
targets_filter = grep -E '^(PASS|FAIL|OPEN|FIGURE|    |check_final:)'

check-targets: $(FINAL_MADE)
	@mkdir -p $(PTM_LOGS)
	@CHECK_ODB=$(FINAL_DIR)/final.odb CHECK_SPEF=$(FINAL_DIR)/final_slow.spef $(OPENROAD) -no_init -exit scripts/check_final.tcl \
		> $(PTM_LOGS)/check_final.log 2>&1; \
	status=$$?; $(targets_filter) $(PTM_LOGS)/check_final.log; exit $$status

check-targets-bad: export CHECK_SPEF = $(FINAL_DIR)/final_slow.spef
check-targets-bad: $(FINAL_MADE)
	$(call run_cases,targets,scripts/check_final.tcl,$(FINAL_DIR)/final.odb)
