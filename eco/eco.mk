# PTM 140 MHz revision: timing ECO rounds on the frozen base's final database

ECO_BUILD := build/ptm-eco
ECO_BUDGET := 1500
ECO_ROUNDS := round1
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_SIGNOFF_CONFIG := signoff/ptm_eco.toml
ECO_SIGNOFF_OUT := build/signoff/ptm-eco

.PHONY: eco-rounds eco-finish eco-signoff eco-signoff-checks eco-views eco-start eco-clean

eco-rounds: $(ECO_BUILD)/$(ECO_LAST).odb
eco-finish: $(ECO_BUILD)/final.gds

# The start is a copy of the base's final database, taken once the base is built, with its checksum.
# It follows the base's stage stamps, so a rebuilt base makes every round run again.
$(ECO_BUILD)/.round0.hash: $(PTM_BUILD)/.finish.hash FORCE | $(PTM_BUILD)/final.gds
	$(stamp)
$(ECO_BUILD)/round0.odb: $(ECO_BUILD)/.round0.hash
	@mkdir -p $(@D)
	cp $(PTM_BUILD)/final.odb $@
	sha256sum $(PTM_BUILD)/final.odb | cut -c1-64 > $(ECO_BUILD)/base.sha256

# One rule for each round, on the database of the round before
define eco_round
$(ECO_BUILD)/.$(1).hash: $(ECO_BUILD)/.$(2).hash eco/$(1).tcl flow/diodes.tcl flow/diodes_eco.tcl flow/extract.tcl flow/setup.tcl constraints/func.sdc FORCE | $(ECO_BUILD)/$(2).odb
	$$(stamp)
$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/.$(1).hash
	@echo "eco: $(1)"
	@start=$$$$(date +%s); \
	ECO_IN=$(ECO_BUILD)/$(2).odb ECO_OUT=$$@ ECO_BUDGET=$(ECO_BUDGET) ECO_BASE_CELLS=$(ECO_BUILD)/base_cells.txt \
		$(OPENROAD) -no_init -exit eco/$(1).tcl > $(ECO_BUILD)/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/$(1).log; echo "eco: $(1) failed, see $(ECO_BUILD)/$(1).log"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" >> $(ECO_BUILD)/runtime.txt; \
	echo "eco: $(1): $$$$(tr '\n' ' ' < $(ECO_BUILD)/$(1)_summary.txt)"
endef
# Each round names the one before it; add a line and a word to ECO_ROUNDS for a further round
$(eval $(call eco_round,round1,round0))

# Final database, DEF, netlist, parasitics and GDS of the ECO revision
$(ECO_BUILD)/.finish.hash: $(ECO_BUILD)/.$(ECO_LAST).hash eco/finish.tcl flow/stream_gds.py flow/setup.tcl constraints/func.sdc FORCE | $(ECO_BUILD)/$(ECO_LAST).odb
	$(stamp)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/.finish.hash
	@echo "eco: finish"
	@ECO_ODB=$(ECO_BUILD)/$(ECO_LAST).odb ECO_BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit eco/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 || { tail -30 $(ECO_BUILD)/finish.log; exit 1; }
	@$(KLAYOUT) -b -r flow/stream_gds.py -rd top=ptm -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ \
		-rd tech_file=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.lyt -rd map_file=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
		-rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" > $(ECO_BUILD)/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/gds.log; exit 1; }
	@echo "eco: $$(tr '\n' ' ' < $(ECO_BUILD)/final_summary.txt)"

# Sign-off of the ECO revision. The base's final database must still be the one the rounds began from.
eco-signoff: $(ECO_BUILD)/final.gds
	@test "$$(sha256sum $(PTM_BUILD)/final.odb | cut -c1-64)" = "$$(cat $(ECO_BUILD)/base.sha256)" || \
		{ echo "eco: build/ptm/final.odb is not the database the rounds began from"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --record --out $(ECO_SIGNOFF_OUT)

# The project's own checks and the hand-off views on the ECO revision, with clk at 7.143 ns. Its
# hand-off set also carries the ECO scripts.
ECO_CHECK_VARS := FINAL_DIR=$(ECO_BUILD) FINAL_MADE=$(ECO_BUILD)/final.gds HANDOFF=$(ECO_BUILD)/handoff \
	VIEWS_WORK=$(ECO_BUILD)/views NETLIST=$(ECO_BUILD)/final.v NETBENCH=build/netbench-eco \
	GATESIM=build/gatesim-eco CLK_PERIOD=7.143 \
	VIEW_SCRIPTS="$(addprefix $(ECO_BUILD)/handoff/,eco/README.rst eco/eco.mk eco/finish.tcl $(foreach round,$(ECO_ROUNDS),eco/$(round).tcl))"
eco-signoff-checks: $(ECO_BUILD)/final.gds
	@$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) check-targets netlist-bench check-scan check-xprop views

eco-views: $(ECO_BUILD)/final.gds
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) views

eco-clean:
	rm -rf $(ECO_BUILD) $(ECO_SIGNOFF_OUT)

# The frozen base timed at 7.143 ns on its extracted parasitics: WNS, TNS, failing endpoints by unit
# and the ten worst paths, the ECO's starting point
eco-start: $(PTM_BUILD)/final.gds
	@mkdir -p $(PTM_LOGS) $(PTM_REPORTS)
	@$(OPENROAD) -no_init -exit scripts/report_eco_start.tcl > $(PTM_LOGS)/eco_start.log 2>&1 || { tail -20 $(PTM_LOGS)/eco_start.log; exit 1; }
	@sed -n '/^eco_start:/,$$p' $(PTM_LOGS)/eco_start.log | grep -v '^\[' > $(PTM_REPORTS)/eco_start_7.143.txt
	@cat $(PTM_REPORTS)/eco_start_7.143.txt
