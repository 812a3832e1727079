# ----------------------------------------------------------------------------
# b0.mk : revision B0 from spare cells on the routed A0 database
# ----------------------------------------------------------------------------

B0_DIR        ?= build/b0
ECO_START     ?= build/ifu/6_final.odb
ECO_START_GDS ?= $(ECO_START:.odb=.gds)
B0_SYNTH      ?= $(B0_DIR)/1_synth.v
B0_OPENROAD   := openroad -no_init -no_splash -exit -threads 4
B0_STEP        = BUILD_DIR=$(B0_DIR) ECO_START=$(ECO_START) B0_REPEAT_UM=$(B0_REPEAT_UM) B0_HOLD_UM=$(B0_HOLD_UM) \
                 B0_GATE_LIMIT=$(B0_GATES_PER_CHANGE) $(B0_OPENROAD)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# limit of the specification
B0_GATES_PER_CHANGE := 30

# A new net that a spare drives over more than this half-perimeter (um) gets
# a spare XOR2x2 as a buffer, within the change's limit, and 0 adds none.
B0_REPEAT_UM ?= 40

# A port path into a spare flop shorter than this (um) counts against a
# mapping, since B0 has no hold buffer for it. At 45 um the B0 of the gated
# A0 missed hold at FF by 23.0 ps in sign-off (15.9 ps on the edit's
# estimate); at 90 um the edit's estimate read +14.8 ps there, about 0.6 ps
# a um (runs/eco_b0.rst, section 13).
B0_HOLD_UM ?= 90

# Each change is named by the points it alters.
B0_CHANGES := --change 'return=*u_branch.*,*u_itb.*,*u_lendec.*,*u_nfa.*,*u_ras.*' \
              --change 'bimodal=*u_regs.*,*u_bpred.*'

.PHONY: b0-eco b0-gds b0-count b0-xor b0-line-space b0-edge-space b0-checks b0-checks-bad b0-signoff

# The layout XOR of the layers below M2, M1 included, against A0 is a gate
# of the stage: any difference fails it.
b0-eco: b0-synth
	$(MAKE) --no-print-directory $(B0_DIR)/eco_b0.rpt $(B0_DIR)/6_final.gds
	$(MAKE) --no-print-directory b0-xor

b0-gds: $(B0_DIR)/6_final.gds

# The A0 rules of route.mk make the same files when BUILD_DIR is the B0
# folder, as in the synthesis of eco.mk, so these stand aside then.
ifneq ($(abspath $(B)),$(abspath $(B0_DIR)))

# ---------------------------------------------------------------- stamps
$(B0_DIR)/stamps/eco.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/eco_b0.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/ifu.sdc eco/b0_eco.py

# The route counts the line-end spacing check's gaps as markers.
$(B0_DIR)/stamps/space.sha: FORCE
	@$(STAMP) $@ checks/line_space.py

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
# The edit's settings are kept in a file of their own, which changes only
# with them, so that a new value edits and routes again.
B0_EDIT_SETTINGS = repeat $(B0_REPEAT_UM) hold $(B0_HOLD_UM) limit $(B0_GATES_PER_CHANGE)

$(B0_DIR)/stamps/edit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(B0_EDIT_SETTINGS)" | cmp -s - $@ || echo "$(B0_EDIT_SETTINGS)" > $@

$(B0_DIR)/eco_patched.def: $(B0_DIR)/eco_patch.tcl $(B0_DIR)/stamps/edit.txt
	ECO_STEP=edit $(B0_STEP) -log $(B0_DIR)/eco_edit.log $(FLOW_DIR)/eco_b0.tcl

# The touched nets are routed first in one session on the whole die, which
# takes about 20 minutes and 19 GB at 12 threads on the release run's A0,
# where 15 batches on windows of their own added up to 2.4 times the die's
# area and took 7 to 17 minutes each (runs/eco_b0.rst, sections 10 and 11).
# The routed batch is spliced and checked in a session in which every net
# is an ordinary one. The nets of the batch that a marker of the router or
# a new marker of the check names then lose their wiring and are routed
# again in one session, on a window of the boxes within B0_AGAIN_MARGIN of
# their old wiring and pins, and checked in the same way, up to B0_ROUNDS
# times. A held net that a marker names keeps its wiring, and the marker's
# box grown by B0_KEEPOUT is blocked on its layer in every later session,
# or with B0_TAKE_HELD=1 it is routed again with them. Neither converged on
# the release run's A0 (runs/eco_b0.rst, section 11): taking the held nets
# in grew a round from 77 nets and 87 new markers to 99 nets, and the 69
# keep-outs of the first round left 68 violations after five router
# iterations on 29 nets and a session past 32 GB. B0_AGAIN_RULES names the
# marker rules whose nets alone go round again, and the others are left for
# sign-off. B0_LINE_SPACE is the command line of checks/line_space.py, whose
# gaps under 40 nm of horizontal M4 spacing (the kit's M4.S.2) count as
# markers of the check, with the nets beside each gap; empty leaves it out.
# The route takes one round (B0_ROUNDS=1) for the M4.S.2 gaps alone
# (B0_AGAIN_RULES=M4.S.2), with the held nets' side of each gap blocked: on
# the A0 of 129fe70 the first session left two such gaps beside held A0
# wires, and the round cleared both but left an M5.S.2 gap of 32 nm on one
# of the two nets, which the check does not count (runs/eco_b0.rst,
# section 15).
# Rounds on shorts (Short, with B0_ROUNDS=1 and B0_TAKE_HELD=1, for the 5
# shorts of the first session on the gated A0: runs/eco_b0.rst, section 13)
# have not run to their end, so they are not the default. The markers left are listed in the route's
# report for sign-off's routing and drc checks. A session alone runs at B0_ROUTE_THREADS,
# and halves of a failed batch whose windows stay 2 um apart run side by
# side, up to B0_PARALLEL at B0_WAVE_THREADS each, and are checked together. Clock
# nets, one-pin nets and nets wider than B0_HELD_SPAN are never taken in. A
# session that fails or passes B0_MEMORY is routed again in halves, down to
# single nets, and a single net that fails stops the stage, as do markers
# left after the last round.
B0_BATCH        := 1000
B0_SPAN         := 1000
B0_LONG         := 1000
B0_LONG_SPAN    := 1000
B0_MARGIN       := 8
B0_AGAIN_MARGIN := 3
B0_KEEPOUT      := 0.1
B0_TAKE_HELD    := 0
B0_ROUNDS       := 1
B0_AGAIN_RULES  := M4.S.2
B0_LINE_SPACE    = $(LINE_SPACE)
B0_HELD_SPAN    := 150
B0_MEMORY       := 32000
B0_ROUTE_THREADS := 12
B0_PARALLEL     := 3
B0_WAVE_THREADS := 4
ECO_START_DEF ?= $(ECO_START:.odb=.def)

# With B0_ROUTE=incremental the touched nets are routed instead in the whole
# patched database, in which every A0 net is an ordinary routed net that the
# router may take up, for at most B0_ROUTE_ITERATIONS iterations, and the M1
# landings of the nets that it took up are kept (eco/b0_eco.py keep).
# B0_CAPS (all or touched) names the pins whose ends get M1 caps, B0_GUIDES
# (all or touched) the nets that keep their guides, and B0_EXTRA a file of
# pins without an access point whose nets are routed again too. No setting
# converged on the gated A0 (runs/eco_b0.rst, section 14): with every guide
# the router routed every net and passed 36 GB in its first iteration, and
# with the touched nets' guides alone it stopped on pins of untouched nets
# without an access point (137, then 45 others once those were routed), so
# the separate session stays the default.
B0_ROUTE            ?= separate
B0_ROUTE_ITERATIONS ?= 20
B0_CAPS             ?= touched
B0_GUIDES           ?= touched
B0_EXTRA            ?=

ifeq ($(B0_ROUTE),incremental)
$(B0_DIR)/eco_spliced.def: $(B0_DIR)/eco_patched.def
	@test -f $(ECO_START_DEF) || (echo "b0: no start DEF $(ECO_START_DEF)"; false)
	ECO_STEP=incremental ECO_ROUTE_THREADS=$(B0_ROUTE_THREADS) ECO_ROUTE_ITERATIONS=$(B0_ROUTE_ITERATIONS) \
	  ECO_CAPS=$(B0_CAPS) ECO_GUIDES=$(B0_GUIDES) ECO_EXTRA=$(B0_EXTRA) \
	  ECO_ROUTED=$(B0_DIR)/eco_incremental.def $(B0_STEP) -log $(B0_DIR)/eco_incremental.log $(FLOW_DIR)/eco_b0.tcl
	$(PYTHON) eco/b0_eco.py keep --a0 $(ECO_START_DEF) --routed $(B0_DIR)/eco_incremental.def \
	  --nets $(B0_DIR)/eco_nets.txt --landings $(B0_DIR)/eco_landings.txt --stubs $(B0_DIR)/eco_stubs.txt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --report $(B0_DIR)/eco_route.rpt --out $@
else
$(B0_DIR)/eco_spliced.def: $(B0_DIR)/eco_patched.def $(B0_DIR)/stamps/space.sha
	@test -f $(ECO_START_DEF) || (echo "b0: no start DEF $(ECO_START_DEF)"; false)
	$(PYTHON) eco/b0_eco.py batches --nets $(B0_DIR)/eco_nets.txt --def $< --size $(B0_BATCH) --span $(B0_SPAN) \
	  --long-size $(B0_LONG) --long-span $(B0_LONG_SPAN) --out $(B0_DIR)/eco_batch
	BUILD_DIR=$(B0_DIR) ECO_START=$(ECO_START) $(PYTHON) eco/b0_eco.py route --nets $(B0_DIR)/eco_nets.txt --patched $< \
	  --a0 $(ECO_START_DEF) --batches $(B0_DIR)/eco_batch --landings $(B0_DIR)/eco_landings.txt \
	  --stubs $(B0_DIR)/eco_stubs.txt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --margin $(B0_MARGIN) \
	  --rounds $(B0_ROUNDS) --held-span $(B0_HELD_SPAN) --threads $(B0_ROUTE_THREADS) --parallel $(B0_PARALLEL) --again-margin $(B0_AGAIN_MARGIN) --keepout $(B0_KEEPOUT) --again-rules '$(B0_AGAIN_RULES)' --line-space '$(B0_LINE_SPACE)' --take-held $(B0_TAKE_HELD) --wave-threads $(B0_WAVE_THREADS) --memory $(B0_MEMORY) --openroad "$(B0_OPENROAD)" \
	  --script $(FLOW_DIR)/eco_b0.tcl --work $(B0_DIR)/eco_work.def --held $(B0_DIR)/eco_held.txt \
	  --held-landings $(B0_DIR)/eco_held_landings.txt --report $(B0_DIR)/eco_route.rpt --out $@
endif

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

# M4.S.2 to M7.S.2 on the whole die of B0, as line_space of checks.mk does for A0.
b0-line-space: $(B0_DIR)/6_final.gds
	@mkdir -p $(B0_DIR)/checks
	@status=0; \
	$(LINE_SPACE) --gds $(B0_DIR)/6_final.gds --top $(DESIGN_TOP) --def $(B0_DIR)/6_final.def \
	  --report $(B0_DIR)/checks/line_space.txt || status=1; \
	( $(call line_space_upper,$(B0_DIR)/6_final.gds,$(B0_DIR)/checks/line_space) ) || status=1; \
	exit $$status

# M2 and M3 spacing by edge length on the whole die of B0, as edge_space of
# checks.mk does for A0.
b0-edge-space: $(B0_DIR)/6_final.gds
	@mkdir -p $(B0_DIR)/checks
	$(EDGE_SPACE) --gds $(B0_DIR)/6_final.gds --top $(DESIGN_TOP) --limit 10 --report $(B0_DIR)/checks/edge_space.txt

b0-checks:
	@status=0; \
	for check in b0-count b0-xor b0-line-space b0-edge-space; do \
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

# ---------------------------------------------------------------- frozen M1 probe
# Copies of A0 and B0 with one VIA12 changed each, judged by the frozen
# check alone (runs/frozen_probe.rst). The case layouts serve that check
# only and are neither DRC- nor LVS-clean. A failing case is a finding of
# the probe, so only a run that could not judge (exit 2) stops the loop.
PROBE_DIR     ?= $(B0_DIR)/probe
PROBE_CASES   := a0_same a0_moved a0_new_net b0_same own_net moved new_net
PROBE_OWN_NET ?= _008553_
PROBE_NEW_NET ?= be_update_record[31]
PROBE_AT      ?= 144.207 2.745

.PHONY: b0-frozen-probe

b0-frozen-probe: b0-src
	@test -f $(ECO_START_DEF) -a -f $(B0_DIR)/6_final.def || (echo "b0-frozen-probe: no final DEF of A0 or B0"; false)
	$(PYTHON) eco/frozen_probe.py --a0 $(ECO_START_DEF) --b0 $(B0_DIR)/6_final.def --start $(ECO_START) \
	  --config signoff/ifu_b0.toml --own-net '$(PROBE_OWN_NET)' --new-net '$(PROBE_NEW_NET)' \
	  --at $(PROBE_AT) --out $(PROBE_DIR)
	for case in $(PROBE_CASES); do \
	  PROBE_DEF=$(PROBE_DIR)/$$case.def PROBE_ODB=$(PROBE_DIR)/$$case.odb \
	    $(B0_OPENROAD) -log $(PROBE_DIR)/$$case.log $(FLOW_DIR)/frozen_probe.tcl || exit 1; \
	done
	for case in $(PROBE_CASES); do \
	  signoff run $(PROBE_DIR)/$$case.toml --only frozen -v --out build/signoff/probe-$$case; \
	  test $$? -le 1 || exit 1; \
	done
