FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_WORK  ?= build/flow
NUM_CORES  := 8

RESULTS := $(abspath $(FLOW_WORK))/results/asap7/quitman/base
LOGS    := $(abspath $(FLOW_WORK))/logs/asap7/quitman/base
OPENROAD_PYTHON = openroad -python -no_init -exit

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  NUM_CORES=$(NUM_CORES) \
  PYTHON_EXE=$(PYTHON_EXE) \
  DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place place-image cts route finish signoff handoff clean-handoff \
  ci ci-flow ci-early check-floorplan check-floorplan-bad check-floorplan-stale-row check-targets check-targets-bad check-x-after-reset-bad check-reset-cones check-reset-cones-bad clean-flow

all: finish final-image

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# routed, filled and streamed: 6_final.odb and 6_final.gds
finish:
	$(ORFS) finish

place-image: $(FLOW_WORK)/quitman_place.png

$(FLOW_WORK)/quitman_place.png: $(RESULTS)/3_place.odb flow/image.py
	$(OPENROAD_PYTHON) flow/image.py $< $@

$(RESULTS)/3_place.odb:
	$(ORFS) place

final-image: $(FLOW_WORK)/quitman_final.png

$(FLOW_WORK)/quitman_final.png: $(RESULTS)/6_final.odb flow/image.py
	$(OPENROAD_PYTHON) flow/image.py $< $@

$(RESULTS)/6_final.odb:
	$(ORFS) finish

# flow through global placement, as CI runs it
# A constraint that matches nothing fails it. STA-1111 is left out: the fast SIMPLE library is a
# later release than the slow one, and a few of its arcs are named differently.
ci-flow:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	! grep -H -E 'WARNING STA-[0-9]+\] (port|pin|instance|net|clock|cell|lib cell|library) .* not found' \
	  $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log | grep -v 'STA-1111'

# floorplan and scan targets
CHECK_FLOORPLAN = $(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk
PLACED ?= $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED)

# must fail: a small layout that breaks every rule
check-floorplan-bad:
	! $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/quitman.def

# must fail: open items that list a check which passes
check-floorplan-stale-row:
	! QUITMAN_PENDING=tests/cases/pending_stale/pending $(CHECK_FLOORPLAN) \
	  --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED)

# hand-off views from the routed database
# HANDOFF_ODB, HANDOFF_GDS and HANDOFF_NETLIST name the layout that is handed off, and
# HANDOFF_LABEL names its run in the comments of the constraints.
HANDOFF ?= build/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(RESULTS)/6_final.v
HANDOFF_LABEL ?= commit $(shell git describe --always --dirty)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,quitman.gds quitman.v quitman.lef \
    quitman_ss.lib quitman_ff.lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/quitman_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/quitman_$(mode)_$(corner).sdc))
HANDOFF_ENV = HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(abspath $(HANDOFF)) \
  HANDOFF_LABEL='$(HANDOFF_LABEL)' FLOW_HOME=$(FLOW_HOME)
HANDOFF_OPENROAD = $(HANDOFF_ENV) openroad -threads $(NUM_CORES) -exit -no_init

# each view is read back in a tool, so that a broken one fails the target
handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_OPENROAD) flow/handoff_read_lef.tcl
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) \
	    sta -no_init -no_splash -exit flow/handoff_read_sta.tcl || exit 1; \
	done; done
	$(PYTHON_EXE) flow/handoff_read_gds.py $(HANDOFF)/quitman.gds $(HANDOFF)/quitman.lef

# parasitics and abstract
$(addprefix $(HANDOFF)/,quitman.lef quitman_ss.spef quitman_tt.spef quitman_ff.spef) &: \
  $(HANDOFF_ODB) flow/handoff.tcl
	$(HANDOFF_OPENROAD) flow/handoff.tcl

# constraints with the port budgets as numbers, one session for each mode and corner
$(HANDOFF)/quitman_func_%.sdc: $(HANDOFF)/quitman_%.spef constraints/quitman_func.sdc \
  flow/handoff.tcl
	HANDOFF_MODE=func HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff.tcl

$(HANDOFF)/quitman_shift_%.sdc: $(HANDOFF)/quitman_%.spef constraints/quitman_shift.sdc \
  flow/handoff.tcl
	HANDOFF_MODE=shift HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff.tcl

# one session per corner, so that the fast view gets its own clock-to-output
$(HANDOFF)/quitman_%.lib: $(HANDOFF)/quitman_func_%.sdc $(HANDOFF)/quitman_%.spef flow/handoff.tcl
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff.tcl

$(HANDOFF)/quitman.gds: $(HANDOFF_GDS)
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/quitman.v: $(HANDOFF_NETLIST)
	mkdir -p $(@D) && cp $< $@

$(RESULTS)/6_final.gds $(RESULTS)/6_final.v: $(RESULTS)/6_final.odb

clean-handoff:
	rm -rf $(HANDOFF)

# Vt recovery on the routed database, into a flow folder of its own
.PHONY: vt vt-report
VT_WORK    ?= build/vt
VT_RESULTS := $(abspath $(VT_WORK))/results/asap7/quitman/base
VT_LOGS    := $(abspath $(VT_WORK))/logs/asap7/quitman/base

vt: $(VT_RESULTS)/6_final.gds

# The flow's final report extracts 6_final.spef from the routed database, and the recovery times
# every round with it.
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

$(VT_RESULTS)/6_final.odb $(VT_RESULTS)/6_final.def $(VT_RESULTS)/6_final.v &: $(RESULTS)/6_final.odb \
  $(RESULTS)/6_final.spef flow/vt_recovery.tcl constraints/quitman_func.sdc constraints/quitman_shift.sdc
	mkdir -p $(VT_LOGS)
	VT_START=$(RESULTS)/6_final.odb VT_RESULTS=$(VT_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 4 -exit -no_init -log $(VT_LOGS)/vt_recovery.log flow/vt_recovery.tcl

# streamed and merged with the cell GDS as the flow's final stage does it
$(VT_RESULTS)/6_final.gds: $(VT_RESULTS)/6_final.def
	mkdir -p $(VT_LOGS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(VT_WORK)) PYTHON_EXE=$(PYTHON_EXE) do-gds

vt-report: $(VT_RESULTS)/6_final.odb
	python3 scripts/vt_report --results $(VT_RESULTS)

# targets that sign-off does not measure, on the final layout
CHECK_TARGETS = $(OPENROAD_PYTHON) scripts/check_targets

check-targets:
	$(CHECK_TARGETS) --results $(RESULTS) --leakage

# must fail: an acknowledge flop without reset, in RTL and as a netlist of kit cells behind a
# buffered clock
check-x-after-reset-bad:
	! python3 scripts/check_x_after_reset --files tests/cases/x_after_reset_bad/quitman.sv \
	  --work build/x_after_reset_bad/rtl
	! python3 scripts/check_x_after_reset --netlist tests/cases/x_after_reset_bad/quitman_netlist.v \
	  --work build/x_after_reset_bad/netlist

# no asynchronously asserted reset reaches a register that it leaves alone
check-reset-cones:
	python3 scripts/check_reset_cones

# must fail: a load and a clock gate enable masked by a reset that clears neither
check-reset-cones-bad:
	! python3 scripts/check_reset_cones --files rtl/reset_sync.sv rtl/clock_gate.sv \
	  tests/cases/reset_cones_bad/reset_cones_bad.sv --top reset_cones_bad --work build/reset_cones_bad

# must fail: a small layout and netlist that miss every target
check-targets-bad:
	! $(CHECK_TARGETS) --floorplan tests/cases/targets_bad/quitman.def \
	  --final tests/cases/targets_bad/quitman.def --netlist tests/cases/targets_bad/quitman.v

# full sign-off from this checkout: the layout to GDS, then the command and the project's own
# scripts, each run even when an earlier one fails
signoff: finish final-image
	scripts/signoff

# continuous integration
ci-early:
	signoff run signoff/quitman.toml --early $(RESULTS)/3_3_place_gp.odb

ci:
	scripts/ci

clean-flow:
	rm -rf $(FLOW_WORK)
