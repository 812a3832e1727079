# ----------------------------------------------------------------------------
# route.mk : clock tree, routing, final views and full sign-off
# ----------------------------------------------------------------------------

.PHONY: cts groute route eco final gds clock-report signoff-full power-sources

cts:    $(B)/5_1_cts.odb
groute: $(B)/5_2_groute.odb
route:  $(B)/5_3_droute.odb
eco:    $(B)/5_4_eco.odb
final:  $(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v
gds:    $(B)/6_final.gds

# ---------------------------------------------------------------- stamps
$(S)/cts.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/rc.tcl $(FLOW_DIR)/ifu.sdc

$(S)/eco.sha: FORCE
	@$(STAMP) $@ $(foreach step,eco extract eco_open eco_relocate eco_repair eco_hold_swap eco_hold_repair eco_swap eco_route setup rc,$(FLOW_DIR)/$(step).tcl) $(FLOW_DIR)/ifu.sdc

$(S)/finish.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/eco_margin.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/rc.tcl $(FLOW_DIR)/ifu.sdc

# OpenROAD draws its pictures without a display.
export QT_QPA_PLATFORM ?= offscreen

# ---------------------------------------------------------------- stages
$(B)/5_1_cts.odb: $(REPAIRED_ODB) $(S)/cts.sha
	$(OPENROAD) -log $(B)/5_1_cts.log $(FLOW_DIR)/cts.tcl

$(B)/5_2_groute.odb: $(B)/5_1_cts.odb $(S)/groute.sha
	$(OPENROAD) -log $(B)/5_2_groute.log $(FLOW_DIR)/groute.tcl

$(B)/5_3_droute.odb: $(B)/5_2_groute.odb $(S)/droute.sha
	$(OPENROAD) -log $(B)/5_3_droute.log $(FLOW_DIR)/droute.tcl

# Setup and hold are repaired on the routed database's extraction, in
# sessions of their own (flow/eco.tcl), and the finish stage reads the result.
$(B)/5_4_eco.odb: $(B)/5_3_droute.odb $(S)/eco.sha
	$(OPENROAD) -log $(B)/5_4_eco.log $(FLOW_DIR)/eco.tcl

$(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v &: $(B)/5_4_eco.odb $(S)/finish.sha
	$(OPENROAD) -log $(B)/6_final.log $(FLOW_DIR)/finish.tcl

clock-report: $(B)/5_1_cts.odb $(FLOW_DIR)/clock_report.tcl
	CLOCK_ODB=5_1_cts.odb $(OPENROAD) -log $(B)/clock_report.log $(FLOW_DIR)/clock_report.tcl

# ---------------------------------------------------------------- GDS
# KLayout finds the LEF files of a .lyt relative to the DEF's folder, so a
# run-time copy of the platform's layer map names them from there. The SRAM
# macros have no layout and stay empty cells.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS  := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(B)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(B)

$(B)/6_final.gds: $(B)/6_final.def $(B)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(B)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(B)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/6_final_gds.log 2>&1 || (tail -20 $(B)/6_final_gds.log; false)
	grep -E "ERROR|All LEF cells|orphan" $(B)/6_final_gds.log || true

# ---------------------------------------------------------------- sign-off
# A0 and then B0, made from A0's final database by the metal-only ECO, are
# signed off with the command and the project's own checks. Every step runs,
# and the target fails if any of them fails.
.PHONY: signoff final-floorplan
signoff: $(B)/6_final.gds
	@status=0; \
	signoff run signoff/ifu.toml --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory final-floorplan || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory b0-eco || status=1; \
	$(MAKE) --no-print-directory b0-signoff || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	exit $$status

signoff-full: signoff

# The floorplan check on the final layout: outline, macros, pins, taps,
# spares, supplies, scan chains and constraints.
final-floorplan: $(B)/6_final.odb
	CHECK_ODB=$(B)/6_final.odb $(OPENROAD) -log $(B)/check_final.log $(FLOW_DIR)/check_floorplan.tcl

# ---------------------------------------------------------------- IR-drop feed points
# The feed points follow the M9 straps, so they are written again whenever
# the floorplan moves, and the file is committed.
power-sources: $(B)/6_final.odb
	BUMP_ODB=$(B)/6_final.odb BUMP_TOML=signoff/ifu.power.toml $(OPENROAD) -log $(B)/bump_sources.log $(FLOW_DIR)/bump_sources.tcl

# ---------------------------------------------------------------- hand-off views
# REV=a0 takes the finish stage's layout in $(B), and REV=b0 the ECO's in
# $(B0_DIR). Every view is read back in a fresh session before the target
# ends, and each OpenROAD step writes its log under $(VIEW_REPORTS).
.PHONY: views
REV          ?= a0
B0_DIR       ?= build/b0
VIEW_LAYOUT  := $(if $(filter b0,$(REV)),$(B0_DIR),$(B))
VIEWS        := $(VIEW_LAYOUT)/views
VIEW_REPORTS := $(VIEW_LAYOUT)/reports/views
VIEW_STAMP   := $(VIEW_LAYOUT)/stamps/views.sha
VIEW_CORNERS := ss ff
VIEW_MODES   := func shift
VIEW_FILES   := $(VIEWS)/ifu.gds $(VIEWS)/ifu.v $(VIEWS)/ifu.lef $(VIEWS)/ifu.spef \
                $(VIEW_CORNERS:%=$(VIEWS)/ifu_%.lib) $(VIEW_MODES:%=$(VIEWS)/ifu_%.sdc)
VIEW_RUN     := VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_DIR=$(VIEWS) VIEW_REPORTS=$(VIEW_REPORTS) \
                openroad -no_init -no_splash -exit -threads 2

views: $(VIEW_REPORTS)/checked
	ls -l $(VIEWS)

$(VIEW_STAMP): FORCE
	@$(STAMP) $@ $(FLOW_DIR)/views.tcl $(FLOW_DIR)/ifu.sdc

$(VIEWS)/ifu.gds: $(VIEW_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/ifu.v: $(VIEW_LAYOUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/ifu.spef $(VIEWS)/ifu.lef &: $(VIEW_LAYOUT)/6_final.odb $(VIEW_STAMP)
	@mkdir -p $(VIEWS) $(VIEW_REPORTS)
	VIEW_STEP=extract $(VIEW_RUN) -log $(VIEW_REPORTS)/extract.log $(FLOW_DIR)/views.tcl

$(VIEWS)/ifu_%.lib: $(VIEWS)/ifu.spef $(VIEW_STAMP)
	VIEW_STEP=liberty VIEW_CORNER=$* $(VIEW_RUN) -log $(VIEW_REPORTS)/liberty_$*.log $(FLOW_DIR)/views.tcl

$(VIEWS)/ifu_%.sdc: $(VIEWS)/ifu.spef $(VIEW_STAMP)
	VIEW_STEP=sdc SIGNOFF_MODE=$* $(VIEW_RUN) -log $(VIEW_REPORTS)/sdc_$*.log $(FLOW_DIR)/views.tcl

# The GDS must hold the top cell at the abstract's size and every macro of
# the DEF, whose cells stay empty since the SRAMs have no layout.
$(VIEW_REPORTS)/checked: $(VIEW_FILES)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_STEP=check_model VIEW_CORNER=$$corner $(VIEW_RUN) -log $(VIEW_REPORTS)/check_model_$$corner.log $(FLOW_DIR)/views.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_STEP=check_netlist SIGNOFF_MODE=$$mode $(VIEW_RUN) -log $(VIEW_REPORTS)/check_netlist_$$mode.log $(FLOW_DIR)/views.tcl || exit 1; \
	done
	$(PYTHON) -c 'import re, sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); box = top.dbbox(); \
	  size = [float(v) for v in re.search(r"SIZE (\S+) BY (\S+)", open(sys.argv[2]).read()).groups()]; \
	  macros = [inst.cell for inst in top.each_inst() if inst.cell.name.startswith("fake")]; \
	  print(f"views: GDS {top.name} {box.width():.3f} x {box.height():.3f} um, {len(macros)} macros, abstract {size[0]} x {size[1]} um"); \
	  sys.exit(top.name != "ifu" or [round(box.width(), 3), round(box.height(), 3)] != size or len(macros) != int(sys.argv[3]))' \
	  $(VIEWS)/ifu.gds $(VIEWS)/ifu.lef $$(grep -cE '^ *- \S+ fake' $(VIEW_LAYOUT)/6_final.def)
	touch $@

# ---------------------------------------------------------------- floorplan probe
# A global route of the repaired placement with ideal clocks, and its
# congestion map, to judge a floorplan before the clock tree.
.PHONY: groute-probe
groute-probe: $(REPAIRED_ODB)
	$(OPENROAD) -log $(B)/groute_probe.log $(FLOW_DIR)/groute_probe.tcl
	$(PYTHON) $(FLOW_DIR)/congestion_map.py $(B)/reports/probe.def $(B)/reports/probe_congestion.rpt $(B)/reports/probe_congestion.png

# ---------------------------------------------------------------- picture
# The routed layout from its DEF: macros outlined and named, cell density
# shaded, and the signal wiring drawn lightly over both.
.PHONY: picture
picture: $(B)/6_final.def
	@mkdir -p $(B)/reports
	$(PYTHON) $(FLOW_DIR)/layout_picture.py $(B)/6_final.def $(B)/reports/layout.png $(STREAM_LEFS)
