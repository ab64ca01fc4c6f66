# PTM physical flow

# The recorded runs used 12 threads; keep the count to repeat them exactly
FLOW_THREADS ?= 12
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
YOSYS ?= yosys
PTM_BUILD := build/ptm
PTM_LOGS := $(PTM_BUILD)/logs
PTM_REPORTS := $(PTM_BUILD)/reports
CLK_PERIODS := 7.407 7.143
export FLOW_THREADS

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn place_global place_detail place scan_stitch cts route_global route_detail eco finish route flow-ci check-floorplan check-floorplan-bad check-ci-bad flow-clean FORCE

# RTL sources from the design description
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
RTL_FILES = $(call design_list,files)
RTL_INCS = $(call design_list,inc)

# Stamp each stage with a hash of its inputs' content. The stamp only changes with the content, so a
# checkout that only renews dates reruns nothing.
define stamp
	@mkdir -p $(@D)
	@digest=$$(cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$digest" ]; then echo $$digest > $@; echo "stamp: $(@F) changed"; fi
endef

# Run one OpenROAD stage script with its log and run time
define run_openroad
	@mkdir -p $(PTM_LOGS) $(PTM_REPORTS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(2) $(OPENROAD) -no_init -exit flow/$(1).tcl > $(PTM_LOGS)/$(1).log 2>&1 || { tail -30 $(PTM_LOGS)/$(1).log; echo "flow: $(1) failed, see $(PTM_LOGS)/$(1).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); echo "$(1) $$seconds" >> $(PTM_REPORTS)/runtime.txt; echo "flow: $(1) took $$seconds s"
endef

# Report timing at both clock periods; after the tree, with propagated clocks and the settings in $(2)
define report_timing
	@for period in $(CLK_PERIODS); do \
		$(2) STAGE=$(1) CLK_PERIOD=$$period $(OPENROAD) -no_init -exit flow/timing.tcl > $(PTM_LOGS)/$(1)_timing_$$period.log 2>&1 || { tail -30 $(PTM_LOGS)/$(1)_timing_$$period.log; exit 1; }; \
		echo "flow: $(1) at $$period ns: $$(head -2 $(PTM_REPORTS)/$(1)_timing_$$period.txt | tr '\n' ' ')"; \
	done
endef

synth: $(PTM_BUILD)/synth.v
floorplan: $(PTM_BUILD)/2_floorplan.odb
scan: $(PTM_BUILD)/3_scan.odb
pdn: $(PTM_BUILD)/4_pdn.odb
place_global: $(PTM_BUILD)/5_place_global.odb
place_detail: $(PTM_BUILD)/6_place_detail.odb
place: place_detail
scan_stitch: $(PTM_BUILD)/7_scan_stitch.odb
cts: $(PTM_BUILD)/8_cts.odb
route_global: $(PTM_BUILD)/9_route_global.odb
route_detail: $(PTM_BUILD)/10_route_detail.odb
eco: $(PTM_BUILD)/11_eco.odb
finish: $(PTM_BUILD)/final.gds
route: finish

# Synthesis
# Synthesis reads the design description's file and include lists, not the whole of it, so a
# change to the bench's entries leaves the netlist alone
$(PTM_BUILD)/.synth.hash: $(RTL_FILES) flow/synth.tcl flow/setup.tcl FORCE
	@mkdir -p $(@D)
	@digest=$$( { echo "$(RTL_FILES)"; echo "$(RTL_INCS)"; cat $(filter-out FORCE,$^); } | sha256sum | cut -c1-64); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$digest" ]; then echo $$digest > $@; echo "stamp: $(@F) changed"; fi
$(PTM_BUILD)/synth.v: $(PTM_BUILD)/.synth.hash
	@mkdir -p $(PTM_LOGS) $(PTM_REPORTS)
	@echo "flow: synth"
	@start=$$(date +%s); \
	TMPDIR=/tmp TERM=xterm RTL_FILES="$(RTL_FILES)" RTL_INCS="$(RTL_INCS)" \
		$(YOSYS) -q -l $(PTM_LOGS)/synth.log -c flow/synth.tcl || { tail -30 $(PTM_LOGS)/synth.log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); echo "synth $$seconds" >> $(PTM_REPORTS)/runtime.txt; echo "flow: synth took $$seconds s"

# Floorplan, scan flops, power grid
$(PTM_BUILD)/.floorplan.hash: $(PTM_BUILD)/synth.v flow/floorplan.tcl flow/setup.tcl FORCE
	$(stamp)
$(PTM_BUILD)/2_floorplan.odb: $(PTM_BUILD)/.floorplan.hash
	$(call run_openroad,floorplan)

$(PTM_BUILD)/.scan.hash: $(PTM_BUILD)/.floorplan.hash flow/scan.tcl flow/setup.tcl FORCE | $(PTM_BUILD)/2_floorplan.odb
	$(stamp)
$(PTM_BUILD)/3_scan.odb: $(PTM_BUILD)/.scan.hash
	$(call run_openroad,scan)

$(PTM_BUILD)/.pdn.hash: $(PTM_BUILD)/.scan.hash flow/pdn.tcl flow/setup.tcl FORCE | $(PTM_BUILD)/3_scan.odb
	$(stamp)
$(PTM_BUILD)/4_pdn.odb: $(PTM_BUILD)/.pdn.hash
	$(call run_openroad,pdn)

# Placement
$(PTM_BUILD)/.place_global.hash: $(PTM_BUILD)/.pdn.hash flow/place_global.tcl flow/diodes.tcl flow/timing.tcl flow/setup.tcl constraints/func.sdc FORCE | $(PTM_BUILD)/4_pdn.odb
	$(stamp)
$(PTM_BUILD)/5_place_global.odb: $(PTM_BUILD)/.place_global.hash
	$(call run_openroad,place_global)
	$(call report_timing,5_place_global)

$(PTM_BUILD)/.place_detail.hash: $(PTM_BUILD)/.place_global.hash flow/place_detail.tcl flow/timing.tcl flow/setup.tcl constraints/func.sdc FORCE | $(PTM_BUILD)/5_place_global.odb
	$(stamp)
$(PTM_BUILD)/6_place_detail.odb: $(PTM_BUILD)/.place_detail.hash
	$(call run_openroad,place_detail,QT_QPA_PLATFORM=offscreen)
	$(call report_timing,6_place_detail)

# Scan chains and clock tree
$(PTM_BUILD)/.scan_stitch.hash: $(PTM_BUILD)/.place_detail.hash flow/scan_stitch.tcl flow/setup.tcl FORCE | $(PTM_BUILD)/6_place_detail.odb
	$(stamp)
$(PTM_BUILD)/7_scan_stitch.odb: $(PTM_BUILD)/.scan_stitch.hash
	$(call run_openroad,scan_stitch)

$(PTM_BUILD)/.cts.hash: $(PTM_BUILD)/.scan_stitch.hash flow/cts.tcl flow/timing.tcl flow/setup.tcl constraints/func.sdc FORCE | $(PTM_BUILD)/7_scan_stitch.odb
	$(stamp)
$(PTM_BUILD)/8_cts.odb: $(PTM_BUILD)/.cts.hash
	$(call run_openroad,cts)
	$(call report_timing,8_cts,CLOCK_TREE=1)

# Routing
$(PTM_BUILD)/.route_global.hash: $(PTM_BUILD)/.cts.hash flow/route_global.tcl flow/diodes.tcl flow/timing.tcl flow/setup.tcl constraints/func.sdc FORCE | $(PTM_BUILD)/8_cts.odb
	$(stamp)
$(PTM_BUILD)/9_route_global.odb: $(PTM_BUILD)/.route_global.hash
	$(call run_openroad,route_global)
	$(call report_timing,9_route_global,CLOCK_TREE=1)

$(PTM_BUILD)/.route_detail.hash: $(PTM_BUILD)/.route_global.hash flow/route_detail.tcl flow/setup.tcl FORCE | $(PTM_BUILD)/9_route_global.odb
	$(stamp)
$(PTM_BUILD)/10_route_detail.odb: $(PTM_BUILD)/.route_detail.hash
	$(call run_openroad,route_detail)

# Timing ECO on the routed database
$(PTM_BUILD)/.eco.hash: $(PTM_BUILD)/.route_detail.hash flow/eco.tcl flow/hold_local.tcl flow/diodes.tcl flow/diodes_eco.tcl flow/extract.tcl flow/setup.tcl constraints/func.sdc FORCE | $(PTM_BUILD)/10_route_detail.odb
	$(stamp)
$(PTM_BUILD)/11_eco.odb: $(PTM_BUILD)/.eco.hash
	$(call run_openroad,eco)

# Final database, DEF, netlist, parasitics and GDS
KLAYOUT ?= klayout
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2
GDS_LEFS = $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach master,$(call design_list,macros),$(KIT_DIR)/libs.ref/sg13g2_sram/lef/$(master).lef)
GDS_CELLS = $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(call design_list,macros),$(KIT_DIR)/libs.ref/sg13g2_sram/gds/$(master).gds)

$(PTM_BUILD)/.finish.hash: $(PTM_BUILD)/.eco.hash flow/finish.tcl flow/stream_gds.py flow/timing.tcl flow/setup.tcl constraints/func.sdc FORCE | $(PTM_BUILD)/11_eco.odb
	$(stamp)
$(PTM_BUILD)/final.gds: $(PTM_BUILD)/.finish.hash
	$(call run_openroad,finish,QT_QPA_PLATFORM=offscreen)
	$(call report_timing,final,CLOCK_TREE=1 SPEF=$(PTM_BUILD)/final_slow.spef)
	@echo "flow: gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r flow/stream_gds.py -rd top=ptm -rd def_file=$(PTM_BUILD)/final.def -rd gds_file=$@ \
		-rd tech_file=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.lyt -rd map_file=$(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map \
		-rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" > $(PTM_LOGS)/gds.log 2>&1 || { tail -30 $(PTM_LOGS)/gds.log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); echo "gds $$seconds" >> $(PTM_REPORTS)/runtime.txt; echo "flow: gds took $$seconds s"

# Checks
check_filter = grep -E '^(PASS|FAIL|OPEN|    |ci_checks:|check_floorplan:)'

flow-ci: place_global check-floorplan-bad check-ci-bad
	@echo "flow: CI checks on 5_place_global"
	@STAGE=5_place_global $(OPENROAD) -no_init -exit flow/ci_checks.tcl > $(PTM_LOGS)/ci_checks.log 2>&1; \
	status=$$?; $(check_filter) $(PTM_LOGS)/ci_checks.log; exit $$status
	@CHECK_ODB=$(PTM_BUILD)/5_place_global.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(PTM_LOGS)/check_floorplan_global.log 2>&1; \
	status=$$?; $(check_filter) $(PTM_LOGS)/check_floorplan_global.log; exit $$status

check-floorplan: place_detail
	@$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(PTM_LOGS)/check_floorplan.log 2>&1; \
	status=$$?; $(check_filter) $(PTM_LOGS)/check_floorplan.log; exit $$status

# Bad cases: each edits a copy of a database (the placed one unless named) or writes a bad SDC, and
# names on its first line the failure that the check must report
define run_cases
	@mkdir -p $(PTM_BUILD)/cases
	@for case in tests/cases/$(1)_*.tcl; do \
		name=$$(basename $$case .tcl); odb=$(PTM_BUILD)/cases/$$name.odb; sdc=$(PTM_BUILD)/cases/$$name.sdc; \
		expect=$$(sed -n 's/^# expect: //p' $$case | head -1); \
		[ -n "$$expect" ] || { echo "$(1): $$case names no expected failure"; exit 1; }; \
		cp constraints/func.sdc $$sdc; \
		BAD_IN=$(or $(3),$(PTM_BUILD)/5_place_global.odb) BAD_OUT=$$odb BAD_SDC=$$sdc $(OPENROAD) -no_init -exit $$case \
			> $(PTM_LOGS)/$$name.log 2>&1 || { tail -20 $(PTM_LOGS)/$$name.log; echo "$(1): $$case did not apply"; exit 1; }; \
		CHECK_ODB=$$odb CHECK_SDC=$$sdc $(OPENROAD) -no_init -exit $(2) > $(PTM_LOGS)/$$name.check.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^$$expect" $(PTM_LOGS)/$$name.check.log; then \
			echo "$(1): $$name fails as expected ($$expect)"; \
		else \
			$(check_filter) $(PTM_LOGS)/$$name.check.log; echo "$(1): $$name was not caught (exit $$status)"; exit 1; \
		fi; \
	done
endef

check-floorplan-bad: place_global
	$(call run_cases,floorplan,scripts/check_floorplan.tcl)

check-ci-bad: place_global
	$(call run_cases,ci,flow/ci_checks.tcl)

flow-clean:
	rm -rf $(PTM_BUILD)
