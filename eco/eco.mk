# ----------------------------------------------------------------------------
# eco.mk : revision B0 sources and synthesis
# ----------------------------------------------------------------------------

# A0's rtl/ and tb/ stay as they are, so that make rebuilds A0's database.
# B0 is a copy of each with its patch from eco/ applied.
B0_DIR := build/b0
B0_SRC := $(B0_DIR)/src

.PHONY: b0-src b0-rtl b0-tb b0-cases b0-synth b0-xreset b0-model

b0-src: b0-rtl b0-tb $(B0_SRC)/design.json
b0-rtl: $(B0_SRC)/rtl.done
b0-tb:  $(B0_SRC)/tb.done

# ---------------------------------------------------------------- sources
$(B0_SRC)/rtl.sha: FORCE
	@$(STAMP) $@ eco/b0_rtl.patch rtl/*.sv rtl/models/*.sv

$(B0_SRC)/rtl.done: $(B0_SRC)/rtl.sha
	rm -rf $(B0_SRC)/rtl
	mkdir -p $(B0_SRC)
	cp -r rtl $(B0_SRC)/rtl
	patch -d $(B0_SRC) -p1 -s --no-backup-if-mismatch < eco/b0_rtl.patch
	touch $@

# The bench patch also carries the model's B0 case, whose case files stand
# in tests/cases beside A0's, because the bench reads them from there.
$(B0_SRC)/tb.sha: FORCE
	@$(STAMP) $@ eco/b0_bench.patch tb/*.sv model/*.py

$(B0_SRC)/tb.done: $(B0_SRC)/tb.sha
	rm -rf $(B0_SRC)/tb $(B0_SRC)/model
	mkdir -p $(B0_SRC)
	cp -r tb $(B0_SRC)/tb
	cp -r model $(B0_SRC)/model
	patch -d $(B0_SRC) -p1 -s --no-backup-if-mismatch < eco/b0_bench.patch
	touch $@

# Every case file that the patched model writes must equal the one in
# tests/cases, A0's included.
b0-cases: b0-tb
	rm -rf $(B0_SRC)/cases
	$(PYTHON) $(B0_SRC)/model/programs.py $(B0_SRC)/cases
	for file in $(B0_SRC)/cases/*.hex; do cmp $$file tests/cases/$${file##*/} || exit 1; done

# The sign-off configuration of B0 names this file as its design. Paths stay
# relative to the project's root, which is where signoff runs.
$(B0_SRC)/design.json: design.json eco/eco.mk
	@mkdir -p $(@D)
	sed -e 's#"rtl/#"$(B0_SRC)/rtl/#' -e 's#"tb/#"$(B0_SRC)/tb/#' \
	  -e 's#^\( *\)"+test=review"$$#&,\n\1"+test=b0_respin"#' design.json > $@

# ---------------------------------------------------------------- synthesis
# The A0 script on the patched copy gives the netlist that B0's equivalence
# check compares with (files.synth of ifu_b0).
b0-synth: b0-rtl
	$(MAKE) BUILD_DIR=$(B0_DIR) DESIGN_SOURCES="$(addprefix $(B0_SRC)/,$(DESIGN_SOURCES))" $(B0_DIR)/1_synth.v

# four-state reset simulation of the B0 RTL, with the A0 bench of the check
b0-xreset: b0-rtl $(B0_SRC)/design.json
	$(PYTHON) checks/xreset.py --design $(B0_SRC)/design.json --models '$(B0_SRC)/rtl/models/*.sv' \
	  --bench checks/xreset_tb.sv --work $(B0_DIR)/xreset

# ---------------------------------------------------------------- model
# The reference model takes B0 as an option, and its self-test shows that the
# option moves the predicted next fetch.
b0-model:
	$(PYTHON) model/predictor.py
