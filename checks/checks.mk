# ----------------------------------------------------------------------------
# checks.mk : own checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------

CHECKS         := build/checks
CHECK_SYNTH    ?= $(BUILD_DIR)/1_synth.v
CHECK_ODB      ?= $(BUILD_DIR)/6_final.odb
CHECK_MODELS   := rtl/models/*.sv
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4

# limits of the specification
SLVT_MAX_PERCENT      := 28
SPARE_MIN_PERCENT     := 2
SPARE_MAX_DISTANCE_UM := 30
ECO_MARGIN_MIN_PS     := 100

# B0 insertion points, as the finish stage names them
ECO_POINTS := sel_ras,chooser_high,chooser_low,write_chooser,itb_write,ctrl_read,itb_usable,ctrl_write,update_kind
CHECK_FINISH_LOG ?= $(BUILD_DIR)/6_final.log

.PHONY: checks vt_share spares scan_shift xreset eco_margin fill_write fill_hold fill_lookup line_space line_space_cases edge_space edge_space_cases checks-bad

checks:
	@status=0; \
	for check in vt_share spares scan_shift xreset eco_margin fill_write fill_hold fill_lookup line_space edge_space; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

vt_share:
	$(PYTHON) checks/vt_share.py --max-percent $(SLVT_MAX_PERCENT) --work $(CHECKS) \
	  synth=$(CHECK_SYNTH) final=$(CHECK_ODB)

spares:
	SPARES_ODB=$(CHECK_ODB) SPARES_MIN_PERCENT=$(SPARE_MIN_PERCENT) SPARES_MAX_DISTANCE_UM=$(SPARE_MAX_DISTANCE_UM) \
	  $(CHECK_OPENROAD) -python checks/spares.py

scan_shift:
	$(PYTHON) checks/scan_shift.py --netlist $(CHECK_ODB) --verilog $(CHECKS)/final.v \
	  --models '$(CHECK_MODELS)' --work $(CHECKS)/scan

eco_margin:
	$(PYTHON) checks/eco_margin.py --min-ps $(ECO_MARGIN_MIN_PS) --points $(ECO_POINTS) $(CHECK_FINISH_LOG)

xreset:
	$(PYTHON) checks/xreset.py --models '$(CHECK_MODELS)' --bench checks/xreset_tb.sv --work $(CHECKS)/xreset

# ---------------------------------------------------------------- line-end spacing
# The kit's M4.S.2 (40 nm of horizontal spacing between M4 shapes) measured
# on the whole die of the stream, with the macros' M4 pins from the DEF,
# since sign-off's deck runs on a sample of windows and between facing
# edges only.
CHECK_GDS   ?= $(BUILD_DIR)/6_final.gds
CHECK_DEF   ?= $(BUILD_DIR)/6_final.def
LINE_SPACE   = $(PYTHON) checks/line_space.py --layer 40 --datatypes 0,251 --layer-name M4 \
               --space-nm 40 --direction horizontal --rule M4.S.2 $(addprefix --lef ,$(STREAM_LEFS))

# The same rule on the upper routing layers: M5.S.2 and M7.S.2 (vertical)
# and M6.S.2 (horizontal), 40 nm each. The macros have no pins there.
LINE_SPACE_UPPER := 50:M5:vertical 60:M6:horizontal 70:M7:vertical

# $(call line_space_upper,GDS,REPORT-PREFIX)
line_space_upper = status=0; for spec in $(LINE_SPACE_UPPER); do \
	  IFS=: read number name direction <<< "$$spec"; \
	  $(PYTHON) checks/line_space.py --gds $(1) --top $(DESIGN_TOP) --layer $$number --datatypes 0,251 \
	    --layer-name $$name --space-nm 40 --direction $$direction --rule $$name.S.2 \
	    --report $(2)_$$name.txt || status=1; \
	done; exit $$status

line_space:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(LINE_SPACE) --gds $(CHECK_GDS) --top $(DESIGN_TOP) --def $(CHECK_DEF) --report $(CHECKS)/line_space.txt || status=1; \
	( $(call line_space_upper,$(CHECK_GDS),$(CHECKS)/line_space) ) || status=1; \
	exit $$status

# The check must find the eight gaps of the bad case, short edges among
# them, pass the clean case, whose shapes of the same kinds stand 40 nm
# apart or more, and fail on a stream that is not there. CI runs this too.
line_space_cases:
	@mkdir -p $(BAD)
	$(PYTHON) tests/cases/line_space_cases.py $(BAD)/line_space_bad.gds $(BAD)/line_space_clean.gds
	$(LINE_SPACE) --gds $(BAD)/line_space_bad.gds > $(BAD)/line_space_bad.txt; test $$? -eq 1
	cat $(BAD)/line_space_bad.txt
	grep -q '^LINE_SPACE FAIL M4.S.2: 8 gaps under 40 nm, 4 of them shorter across than 24 nm$$' $(BAD)/line_space_bad.txt
	$(LINE_SPACE) --gds $(BAD)/line_space_clean.gds
	$(LINE_SPACE) --gds $(BAD)/no_such.gds; test $$? -eq 2
	@echo "line_space_cases: the check found the bad case's 8 gaps, passed the clean case and stopped without a stream"

# ---------------------------------------------------------------- M2 and M3 spacing by edge length
# The kit's M2.S.1 to S.5 and M3's alike (18, 25, 27 or 31 nm by the
# lengths of the two facing edges) on the whole die of the stream, since the
# deck's lines for them drop every marker that touches an edge of another
# length class and so miss gaps at short edges.
EDGE_SPACE = $(PYTHON) checks/edge_space.py --layer M2=20 --layer M3=30

edge_space:
	@mkdir -p $(CHECKS)
	$(EDGE_SPACE) --gds $(CHECK_GDS) --top $(DESIGN_TOP) --limit 10 --report $(CHECKS)/edge_space.txt

# The check must find the bad case's eight pairs, one of each rule on each
# layer, pass the clean case and fail on a stream that is not there. CI runs
# this too.
edge_space_cases:
	@mkdir -p $(BAD)
	$(PYTHON) tests/cases/edge_space_cases.py $(BAD)/edge_space_bad.gds $(BAD)/edge_space_clean.gds
	$(EDGE_SPACE) --gds $(BAD)/edge_space_bad.gds > $(BAD)/edge_space_bad.txt; test $$? -eq 1
	cat $(BAD)/edge_space_bad.txt
	for rule in S.1 S.2 S.3 S.4-5; do for layer in M2 M3; do \
	  grep -q "^pair $$layer.$$rule " $(BAD)/edge_space_bad.txt || exit 1; done; done
	grep -q '^EDGE_SPACE FAIL: 8 pairs' $(BAD)/edge_space_bad.txt
	$(EDGE_SPACE) --gds $(BAD)/edge_space_clean.gds
	$(EDGE_SPACE) --gds $(BAD)/no_such.gds; test $$? -eq 2
	@echo "edge_space_cases: the check found the bad case's 8 pairs, passed the clean case and stopped without a stream"

# ---------------------------------------------------------------- fill writes
FILL_WRITE_RTL   ?= rtl
FILL_WRITE_WORK  ?= $(CHECKS)/fill_write
FILL_WRITE_SEED  ?= 1
FILL_WRITE_FILES := ifu_pkg.sv ifu_clkgate.sv ifu_sram_data.sv ifu_sram_tag.sv ifu_icache.sv

fill_write:
	@mkdir -p $(FILL_WRITE_WORK)
	rm -f $(FILL_WRITE_WORK)/fill_write.vvp $(FILL_WRITE_WORK)/sim.log
	$(PYTHON) checks/cell_models.py $(FILL_WRITE_WORK)/cells.v ICGx1_ASAP7_75t_L
	iverilog -g2012 -o $(FILL_WRITE_WORK)/fill_write.vvp -s fill_write_tb \
	  $(addprefix $(FILL_WRITE_RTL)/,$(FILL_WRITE_FILES)) $(CHECK_MODELS) $(FILL_WRITE_WORK)/cells.v \
	  checks/fill_write_tb.sv > $(FILL_WRITE_WORK)/compile.log 2>&1 || { cat $(FILL_WRITE_WORK)/compile.log; false; }
	vvp -n $(FILL_WRITE_WORK)/fill_write.vvp +seed=$(FILL_WRITE_SEED) | tee $(FILL_WRITE_WORK)/sim.log
	grep -q '^FILL_WRITE PASS$$' $(FILL_WRITE_WORK)/sim.log

# ---------------------------------------------------------------- fill line hits
FILL_HOLD_RTL   ?= rtl
FILL_HOLD_WORK  ?= $(CHECKS)/fill_hold
FILL_HOLD_SEED  ?= 1
FILL_HOLD_FILES := ifu_pkg.sv ifu_clkgate.sv ifu_sram_data.sv ifu_sram_tag.sv ifu_icache.sv

fill_hold:
	@mkdir -p $(FILL_HOLD_WORK)
	rm -f $(FILL_HOLD_WORK)/fill_hold.vvp $(FILL_HOLD_WORK)/sim.log
	$(PYTHON) checks/cell_models.py $(FILL_HOLD_WORK)/cells.v ICGx1_ASAP7_75t_L
	iverilog -g2012 -o $(FILL_HOLD_WORK)/fill_hold.vvp -s fill_hold_tb \
	  $(addprefix $(FILL_HOLD_RTL)/,$(FILL_HOLD_FILES)) $(CHECK_MODELS) $(FILL_HOLD_WORK)/cells.v \
	  checks/fill_hold_tb.sv > $(FILL_HOLD_WORK)/compile.log 2>&1 || { cat $(FILL_HOLD_WORK)/compile.log; false; }
	vvp -n $(FILL_HOLD_WORK)/fill_hold.vvp +seed=$(FILL_HOLD_SEED) | tee $(FILL_HOLD_WORK)/sim.log
	grep -q '^FILL_HOLD PASS$$' $(FILL_HOLD_WORK)/sim.log

# ---------------------------------------------------------------- fill lookup
FILL_LOOKUP_RTL  ?= rtl
FILL_LOOKUP_WORK ?= $(CHECKS)/fill_lookup

# A failed, undecided or broken proof makes sby exit non-zero. Both result
# lines are read as well, so a run that stops short of them also fails.
fill_lookup:
	@mkdir -p $(FILL_LOOKUP_WORK)
	rm -rf $(FILL_LOOKUP_WORK)/proof
	FILL_LOOKUP_RTL=$(FILL_LOOKUP_RTL) sby -f -d $(FILL_LOOKUP_WORK)/proof checks/fill_lookup.sby
	grep -q 'summary: successful proof by k-induction\.$$' $(FILL_LOOKUP_WORK)/proof/logfile.txt
	grep -q 'DONE (PASS, rc=0)$$' $(FILL_LOOKUP_WORK)/proof/logfile.txt

# ---------------------------------------------------------------- bad inputs
# Each check must fail on an input made bad on purpose. The inputs are made
# from the current build, and the target fails if any check passes one.
BAD := $(CHECKS)/bad

checks-bad:
	@mkdir -p $(BAD)

	# SLVT on a third of the cells
	sed -E 's/^(\s*(AND3x1|AO21x1|INVx1|BUFx2)_ASAP7_75t_)L /\1SL /' $(CHECK_SYNTH) > $(BAD)/slvt_heavy.v
	! $(PYTHON) checks/vt_share.py --max-percent $(SLVT_MAX_PERCENT) --work $(BAD) bad=$(BAD)/slvt_heavy.v

	# spare groups gone from the west half, XOR2 from every other group
	THIN_FROM=$(CHECK_ODB) THIN_TO=$(BAD)/spares_thin.odb $(CHECK_OPENROAD) checks/thin_spares.tcl
	! SPARES_ODB=$(BAD)/spares_thin.odb SPARES_MIN_PERCENT=$(SPARE_MIN_PERCENT) \
	  SPARES_MAX_DISTANCE_UM=$(SPARE_MAX_DISTANCE_UM) $(CHECK_OPENROAD) -python checks/spares.py

	# clock gates held shut in shift, their test enables tied low behind any
	# scan_en buffer
	$(PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import netlist; netlist.from_odb("$(CHECK_ODB)", "$(CHECKS)/final.v")'
	awk '/^ *ICG/ {gate = 1} gate {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)")} /;/ {gate = 0} {print}' \
	  $(CHECKS)/final.v > $(BAD)/gates_shut.v
	! cmp -s $(CHECKS)/final.v $(BAD)/gates_shut.v
	! $(PYTHON) checks/scan_shift.py --netlist $(BAD)/gates_shut.v --models '$(CHECK_MODELS)' --work $(BAD)/gates_shut

	# chain 7 ending on the first stage of the acknowledge synchronizer
	stage=$$(grep -A6 'u_ack_sync\.stage1' $(CHECKS)/final.v | grep -oP '\.QN\(\K[^)]+' | head -1); \
	sed "s/^ *assign scan_out\[7\] = .*/ assign scan_out[7] = $$stage;/" $(CHECKS)/final.v > $(BAD)/sync_end.v
	! cmp -s $(CHECKS)/final.v $(BAD)/sync_end.v
	! $(PYTHON) checks/scan_shift.py --netlist $(BAD)/sync_end.v --models '$(CHECK_MODELS)' --work $(BAD)/sync_end

	# fetch address register without its reset
	rm -rf $(BAD)/rtl && mkdir -p $(BAD)/rtl && cp rtl/*.sv $(BAD)/rtl/
	sed -i 's/be_target_q <= RESET_VECTOR;/be_target_q <= be_target_q;/' $(BAD)/rtl/ifu_nfa.sv
	! cmp -s rtl/ifu_nfa.sv $(BAD)/rtl/ifu_nfa.sv
	$(PYTHON) -c 'import json; design = json.load(open("design.json")); \
	  design["files"] = [path.replace("rtl/", "$(BAD)/rtl/", 1) for path in design["files"]]; \
	  json.dump(design, open("$(BAD)/design.json", "w"))'
	! $(PYTHON) checks/xreset.py --design $(BAD)/design.json --models '$(CHECK_MODELS)' \
	  --bench checks/xreset_tb.sv --work $(BAD)/xreset

	# fill write looking up the valid bits of the neighbouring set
	rm -rf $(BAD)/fill_set && mkdir -p $(BAD)/fill_set && cp rtl/*.sv $(BAD)/fill_set/
	sed -i 's/fill_way_valid\[set\] <= valid_q\[set\]/fill_way_valid[set] <= valid_q[set ^ 1]/' $(BAD)/fill_set/ifu_icache.sv
	! cmp -s rtl/ifu_icache.sv $(BAD)/fill_set/ifu_icache.sv
	! $(MAKE) --no-print-directory fill_write FILL_WRITE_RTL=$(BAD)/fill_set FILL_WRITE_WORK=$(BAD)/fill_set/run
	grep -q '^FILL_WRITE FAIL' $(BAD)/fill_set/run/sim.log

	# fill write whatever F0 reads
	rm -rf $(BAD)/fill_free && mkdir -p $(BAD)/fill_free && cp rtl/*.sv $(BAD)/fill_free/
	sed -i "s/^\( *assign write_free *=\).*/\1 1'b1;/" $(BAD)/fill_free/ifu_icache.sv
	! cmp -s rtl/ifu_icache.sv $(BAD)/fill_free/ifu_icache.sv
	! $(MAKE) --no-print-directory fill_write FILL_WRITE_RTL=$(BAD)/fill_free FILL_WRITE_WORK=$(BAD)/fill_free/run
	grep -q '^FILL_WRITE FAIL' $(BAD)/fill_free/run/sim.log

	# held fill line still served after an invalidate
	rm -rf $(BAD)/fill_stale && mkdir -p $(BAD)/fill_stale && cp rtl/*.sv $(BAD)/fill_stale/
	sed -i 's/^\( *assign held_ready *=\).*/\1 beats_done_q;/' $(BAD)/fill_stale/ifu_icache.sv
	! cmp -s rtl/ifu_icache.sv $(BAD)/fill_stale/ifu_icache.sv
	! $(MAKE) --no-print-directory fill_hold FILL_HOLD_RTL=$(BAD)/fill_stale FILL_HOLD_WORK=$(BAD)/fill_stale/run
	grep -q '^FILL_HOLD FAIL' $(BAD)/fill_stale/run/sim.log

	# fill way lookup of the return stack source from the wrong address bits
	rm -rf $(BAD)/fill_lookup && mkdir -p $(BAD)/fill_lookup && cp rtl/*.sv $(BAD)/fill_lookup/
	sed -i 's/fill_way_valid\[ras_target_q\[11:6\]\]/fill_way_valid[ras_target_q[10:5]]/' $(BAD)/fill_lookup/ifu_nfa.sv
	! cmp -s rtl/ifu_nfa.sv $(BAD)/fill_lookup/ifu_nfa.sv
	! $(MAKE) --no-print-directory fill_lookup FILL_LOOKUP_RTL=$(BAD)/fill_lookup FILL_LOOKUP_WORK=$(BAD)/fill_lookup/run
	grep -q 'DONE (FAIL, rc=2)$$' $(BAD)/fill_lookup/run/proof/logfile.txt

	# floorplan: a macro turned, a pin on the wrong edge, a chain cut, spares gone
	BREAK_FROM=$(CHECK_ODB) BREAK_TO=$(BAD)/floorplan.odb $(CHECK_OPENROAD) checks/break_floorplan.tcl
	! CHECK_ODB=$(BAD)/floorplan.odb $(CHECK_OPENROAD) -log $(BAD)/floorplan.log $(FLOW_DIR)/check_floorplan.tcl

	# M4 gaps under 40 nm of eight kinds, and M2 and M3 pairs of each rule
	$(MAKE) --no-print-directory line_space_cases
	$(MAKE) --no-print-directory edge_space_cases

	# one insertion point under the margin, one without a figure, one missing
	! $(PYTHON) checks/eco_margin.py --min-ps $(ECO_MARGIN_MIN_PS) --points $(ECO_POINTS) tests/cases/eco_margin_bad.txt
	@echo "checks-bad: every check failed on its bad input"
