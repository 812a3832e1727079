# ----------------------------------------------------------------------------
# ir.mk : static IR-drop probe of the power grid
# ----------------------------------------------------------------------------

.PHONY: ir-grid ir-probe

# The probe loads the grid with the power check's figures for the same
# netlist (IR_POWER, from signoff run --only power or a full run), so it
# judges a grid in minutes before any route. ir-grid builds the grid of
# flow/pdn.tcl afresh on a finished placement (IR_BASE), which does not
# depend on the straps above M2. Neither target builds its input.
IR_BASE    ?= $(B)/6_final.odb
IR_POWER   ?= build/signoff/ifu/power/instances.tsv
IR_DIR     ?= $(B)/ir
IR_ODB     ?= $(IR_DIR)/3_pdn.odb
IR_LIMITS  ?= signoff/ifu.limits.toml
IR_SOURCES ?= signoff/ifu.power.toml
IR_CUT     ?=
IR_SPREAD  ?= 0

ir-grid:
	@test -f $(IR_BASE) || { echo "ir-grid: no $(IR_BASE)"; exit 1; }
	@mkdir -p $(IR_DIR)
	IR_ODB=$(IR_BASE) IR_OUT=$(IR_DIR) IR_STRIP=$(IR_DIR)/2_2_scan.odb \
	  $(OPENROAD) -log $(IR_DIR)/strip.log $(FLOW_DIR)/ir_probe.tcl
	BUILD_DIR=$(IR_DIR) $(OPENROAD) -log $(IR_DIR)/3_pdn.log $(FLOW_DIR)/pdn.tcl

ir-probe:
	@test -f $(IR_ODB) || { echo "ir-probe: no $(IR_ODB)"; exit 1; }
	@mkdir -p $(IR_DIR)
	IR_ODB=$(IR_ODB) IR_OUT=$(IR_DIR) IR_POWER=$(IR_POWER) IR_LIMITS=$(IR_LIMITS) IR_SOURCES=$(IR_SOURCES) \
	  IR_CUT="$(IR_CUT)" IR_SPREAD=$(IR_SPREAD) $(OPENROAD) -log $(IR_DIR)/ir_probe.log $(FLOW_DIR)/ir_probe.tcl
