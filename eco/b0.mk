# ----------------------------------------------------------------------------
# b0.mk : revision B0 from spare cells on the routed A0 database
# ----------------------------------------------------------------------------

B0_DIR        ?= build/b0
ECO_START     ?= build/ifu/6_final.odb
ECO_START_GDS ?= $(ECO_START:.odb=.gds)
B0_SYNTH      ?= $(B0_DIR)/1_synth.v
B0_OPENROAD   := openroad -no_init -no_splash -exit -threads 4
B0_STEP        = BUILD_DIR=$(B0_DIR) ECO_START=$(ECO_START) $(B0_OPENROAD)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# limit of the specification
B0_GATES_PER_CHANGE := 30

# Each change is named by the points it alters.
B0_CHANGES := --change 'return=*u_branch.*,*u_itb.*,*u_lendec.*,*u_nfa.*,*u_ras.*' \
              --change 'bimodal=*u_regs.*,*u_bpred.*'

.PHONY: b0-eco b0-gds b0-count b0-xor b0-checks b0-checks-bad b0-signoff

b0-eco: b0-synth
	$(MAKE) --no-print-directory $(B0_DIR)/eco_b0.rpt $(B0_DIR)/6_final.gds

b0-gds: $(B0_DIR)/6_final.gds

# The A0 rules of route.mk make the same files when BUILD_DIR is the B0
# folder, as in the synthesis of eco.mk, so these stand aside then.
ifneq ($(abspath $(B)),$(abspath $(B0_DIR)))

# ---------------------------------------------------------------- stamps
$(B0_DIR)/stamps/eco.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/eco_b0.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/ifu.sdc eco/b0_eco.py

# The start database is stamped by content and never named as a
# prerequisite, so that no B0 target rebuilds A0.
$(B0_DIR)/stamps/start.sha: FORCE
	@test -f $(ECO_START) || (echo "b0: no start database $(ECO_START)"; false)
	@$(STAMP) $@ $(ECO_START)

$(B0_DIR)/eco_lib/%_LVT_SS.lib:
	@mkdir -p $(@D)
	zcat $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$*_LVT_SS_nldm_*.lib.gz > $@

B0_LIBS := $(foreach group,AO INVBUF SIMPLE,$(B0_DIR)/eco_lib/$(group)_LVT_SS.lib)

# ---------------------------------------------------------------- mapping
$(B0_DIR)/a0.v: $(B0_DIR)/stamps/start.sha $(B0_DIR)/stamps/eco.sha
	ECO_STEP=netlist $(B0_STEP) -log $(B0_DIR)/eco_netlist.log $(FLOW_DIR)/eco_b0.tcl

$(B0_DIR)/eco_patch.tcl: $(B0_DIR)/a0.v $(B0_SYNTH) $(B0_LIBS)
	$(PYTHON) eco/b0_eco.py map --a0 $(B0_DIR)/a0.v --b0 $(B0_SYNTH) --liberty $(B0_LIBS) \
	  $(B0_CHANGES) --work $(B0_DIR)/eco_map --patch $@ > $(B0_DIR)/eco_map.log 2>&1 \
	  || (cat $(B0_DIR)/eco_map.log; rm -f $@; false)
	grep -v "^  changed" $(B0_DIR)/eco_map.log

# ---------------------------------------------------------------- edit, route, splice
$(B0_DIR)/eco_patched.def: $(B0_DIR)/eco_patch.tcl
	ECO_STEP=edit $(B0_STEP) -log $(B0_DIR)/eco_edit.log $(FLOW_DIR)/eco_b0.tcl

# Each batch of nets is routed on a window of the DEF that holds the batches
# before it, and spliced into it. Nets within B0_SPAN go in batches of
# neighbours, and longer ones apart, a few to a batch. A batch that the
# router leaves with violations, or that fails, is routed again in halves,
# down to single nets, and a single net that fails stops the stage.
B0_BATCH     := 40
B0_SPAN      := 60
B0_LONG      := 6
B0_LONG_SPAN := 150
B0_MARGIN    := 8

$(B0_DIR)/eco_spliced.def: $(B0_DIR)/eco_patched.def
	$(PYTHON) eco/b0_eco.py batches --nets $(B0_DIR)/eco_nets.txt --def $< --size $(B0_BATCH) --span $(B0_SPAN) \
	  --long-size $(B0_LONG) --long-span $(B0_LONG_SPAN) --out $(B0_DIR)/eco_batch
	cp $< $(B0_DIR)/eco_work.def
	rm -f $(B0_DIR)/eco_route.rpt
	queue="$$(ls $(B0_DIR)/eco_batch/batch*.txt)"; \
	while [ -n "$$queue" ]; do \
	  nets=$$(echo $$queue | cut -d' ' -f1); queue=$$(echo $$queue | cut -s -d' ' -f2-); \
	  batch=$$(basename $$nets .txt); \
	  rm -f $(B0_DIR)/eco_batch/$$batch.def; \
	  $(PYTHON) eco/b0_eco.py crop --nets $$nets --def $(B0_DIR)/eco_work.def --margin $(B0_MARGIN) \
	    --out $(B0_DIR)/eco_batch/$$batch.crop.def --window $(B0_DIR)/eco_batch/$$batch.window || exit 1; \
	  ECO_STEP=route ECO_DEF=$(B0_DIR)/eco_batch/$$batch.crop.def ECO_WINDOW=$(B0_DIR)/eco_batch/$$batch.window \
	    ECO_NETS=$$nets ECO_ROUTED=$(B0_DIR)/eco_batch/$$batch.def \
	    $(B0_STEP) -log $(B0_DIR)/eco_batch/$$batch.log $(FLOW_DIR)/eco_b0.tcl > /dev/null; \
	  if [ -f $(B0_DIR)/eco_batch/$$batch.def ]; then \
	    left=$$(grep "Number of violations" $(B0_DIR)/eco_batch/$$batch.log | tail -1 | grep -oE "[0-9]+\.$$" | tr -d .); \
	  else \
	    left=failed; \
	  fi; \
	  peak=$$(grep -oE "peak = [0-9.]+" $(B0_DIR)/eco_batch/$$batch.log | cut -d' ' -f3 | sort -n | tail -1); \
	  echo "window    $$batch $$(cat $(B0_DIR)/eco_batch/$$batch.window) dbu, router peak $${peak:-unknown} MB" >> $(B0_DIR)/eco_route.rpt; \
	  line="drc       $$batch $$(wc -l < $$nets) nets, $${left:-unknown} violations left"; \
	  if [ "$${left:-1}" != 0 ] && [ $$(wc -l < $$nets) -gt 1 ]; then \
	    echo "$$line, routed again in halves" | tee -a $(B0_DIR)/eco_route.rpt; \
	    split -l $$(( ($$(wc -l < $$nets) + 1) / 2 )) -d --additional-suffix=.txt $$nets $(B0_DIR)/eco_batch/$${batch}_half; \
	    queue="$(B0_DIR)/eco_batch/$${batch}_half00.txt $(B0_DIR)/eco_batch/$${batch}_half01.txt $$queue"; \
	    continue; \
	  fi; \
	  echo "$$line" | tee -a $(B0_DIR)/eco_route.rpt; \
	  if [ "$$left" = failed ]; then exit 1; fi; \
	  $(PYTHON) eco/b0_eco.py splice --patched $(B0_DIR)/eco_work.def --routed $(B0_DIR)/eco_batch/$$batch.def \
	    --nets $$nets --landings $(B0_DIR)/eco_landings.txt --stubs $(B0_DIR)/eco_stubs.txt --out $(B0_DIR)/eco_work_next.def \
	    --report $(B0_DIR)/eco_batch/$$batch.rpt || exit 1; \
	  mv $(B0_DIR)/eco_work_next.def $(B0_DIR)/eco_work.def; \
	  rm -f $(B0_DIR)/eco_batch/$$batch.def $(B0_DIR)/eco_batch/$$batch.crop.def; \
	  cat $(B0_DIR)/eco_batch/$$batch.rpt >> $(B0_DIR)/eco_route.rpt; \
	done
	@if grep -E "^drc .* (unknown|[1-9][0-9]*) violations left$$" $(B0_DIR)/eco_route.rpt; then \
	  echo "b0: the router left violations, and the spliced DEF stays $(B0_DIR)/eco_work.def"; exit 1; fi
	mv $(B0_DIR)/eco_work.def $@

# ---------------------------------------------------------------- B0 views and timing
$(B0_DIR)/6_final.odb $(B0_DIR)/6_final.def $(B0_DIR)/6_final.v $(B0_DIR)/eco_timing_after.rpt &: $(B0_DIR)/eco_spliced.def
	ECO_STEP=finish $(B0_STEP) -log $(B0_DIR)/eco_finish.log $(FLOW_DIR)/eco_b0.tcl

$(B0_DIR)/eco_timing_before.rpt: $(B0_DIR)/eco_patched.def
	ECO_STEP=before $(B0_STEP) -log $(B0_DIR)/eco_before.log $(FLOW_DIR)/eco_b0.tcl

# The final netlist must match the B0 netlist, spare flops standing for
# the new registers, before the longer sign-off proof.
$(B0_DIR)/eco_verify.rpt: $(B0_DIR)/6_final.v $(B0_SYNTH)
	$(PYTHON) eco/b0_eco.py verify --final $(B0_DIR)/6_final.v --b0 $(B0_SYNTH) \
	  --report $(B0_DIR)/eco_edit.rpt --work $(B0_DIR)/eco_verify > $@.tmp || (cat $@.tmp; false)
	mv $@.tmp $@

$(B0_DIR)/eco_b0.rpt: $(B0_DIR)/eco_verify.rpt $(B0_DIR)/eco_timing_before.rpt $(B0_DIR)/eco_timing_after.rpt
	{ echo "# ECO report of B0, written by eco/b0.mk from flow/eco_b0.tcl and eco/b0_eco.py"; \
	  echo "start     $(ECO_START)"; \
	  cat $(B0_DIR)/eco_edit.rpt $(B0_DIR)/eco_route.rpt $(B0_DIR)/eco_timing_before.rpt \
	      $(B0_DIR)/eco_timing_after.rpt $(B0_DIR)/eco_verify.rpt; } > $@
	cat $@

# ---------------------------------------------------------------- GDS
# As for A0, with the layer map made beside the DEF.
$(B0_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(B0_DIR)

$(B0_DIR)/6_final.gds: $(B0_DIR)/6_final.def $(B0_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(B0_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(B0_DIR)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B0_DIR)/6_final_gds.log 2>&1 || (tail -20 $(B0_DIR)/6_final_gds.log; false)
	grep -E "ERROR|All LEF cells|orphan" $(B0_DIR)/6_final_gds.log || true

endif

# ---------------------------------------------------------------- checks
b0-count: $(B0_DIR)/eco_b0.rpt
	$(PYTHON) eco/count_gates.py --limit $(B0_GATES_PER_CHANGE) $<

b0-xor: $(B0_DIR)/6_final.gds
	$(KLAYOUT_PYTHON) eco/xor.py $(ECO_START_GDS) $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --markers $(B0_DIR)/xor_markers.gds

b0-checks:
	@status=0; \
	for check in b0-count b0-xor; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Both checks must fail on a bad input: a report with one change over the
# limit, and the A0 layout with a cell moved and an M1 shape added.
b0-checks-bad:
	@mkdir -p $(B0_DIR)/bad
	! $(PYTHON) eco/count_gates.py --limit $(B0_GATES_PER_CHANGE) tests/cases/b0_bad_report.rpt
	$(KLAYOUT_PYTHON) tests/cases/b0_bad_layout.py $(ECO_START_GDS) $(B0_DIR)/bad/moved.gds
	! $(KLAYOUT_PYTHON) eco/xor.py $(ECO_START_GDS) $(B0_DIR)/bad/moved.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp
	@echo "b0-checks-bad: both checks failed on their bad inputs"

# ---------------------------------------------------------------- sign-off
# Sign-off runs one tool a core unless told otherwise. On all cores, and on
# two, its timing sessions and C++ builds ran the machine out of memory beside
# a detailed route of A0. In make signoff nothing else runs beside it, and
# four cores leave it well inside the memory.
B0_SIGNOFF_CORES ?= 4

b0-signoff: b0-src $(B0_DIR)/6_final.gds
	signoff run signoff/ifu_b0.toml --out $(B0_DIR)/so_full -j $(B0_SIGNOFF_CORES)
