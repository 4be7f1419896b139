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

.PHONY: all synth floorplan place place-image ci ci-flow ci-early \
  check-floorplan check-floorplan-bad clean-flow

all: place place-image

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

place-image: $(FLOW_WORK)/quitman_place.png

$(FLOW_WORK)/quitman_place.png: $(RESULTS)/3_place.odb flow/image.py
	$(OPENROAD_PYTHON) flow/image.py $< $@

$(RESULTS)/3_place.odb:
	$(ORFS) place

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

# continuous integration
ci-early:
	signoff run signoff/quitman.toml --early $(RESULTS)/3_3_place_gp.odb

ci:
	scripts/ci

clean-flow:
	rm -rf $(FLOW_WORK)
