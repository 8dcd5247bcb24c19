# prs_tx physical flow: synth, floorplan, pdn, place
# Each stage writes its database under build/ and reruns only when the content of
# its inputs changes: an inputs.sha stamp is rewritten only when its hash moves.

TOP := prs_tx
NUM_THREADS ?= 8
SDC ?= $(firstword $(wildcard constraints/$(TOP)_func.sdc constraints/func.sdc constraints/*.sdc))
SETTINGS := flow/settings.tcl
BUILD := build

export TMPDIR := /tmp
export PDK_ROOT ?= /opt/pdk
export NUM_THREADS
export SDC

ifneq ($(wildcard design.json),)
RTL := design.json $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
RTL := rtl/prs_pkg.sv $(filter-out rtl/prs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
ifneq ($(RTL_FILES),)
RTL := $(RTL_FILES)
export RTL_FILES
endif

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram).lef)

OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
TIMED = /usr/bin/time -f "%e s elapsed, %M kB peak" -o $(@D)/runtime.txt

# stamp(files, settings stages): hash of the files and of the stages' settings
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); awk -v stages='^($(2))_' '/^set /{name=$$2} /^(#|$$)/{next} name ~ stages' $(SETTINGS); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: power_sources all synth floorplan pdn place cts hold trunks grt route eco eco2 eco3 final gds handoff signoff checks check_floorplan model bench four_state early ci clean FORCE
all: place

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
hold: $(BUILD)/hold/$(TOP).odb
trunks: $(BUILD)/trunks/$(TOP).odb
grt: $(BUILD)/grt/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
eco2: $(BUILD)/eco2/$(TOP).odb
eco3: $(BUILD)/eco3/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
handoff: $(BUILD)/handoff/SHA256SUMS $(BUILD)/final/$(TOP).gds

# kit views used at run time
$(BUILD)/kit/%_TT_1p8V_25C.lib: flow/sram_liberty.py
	@mkdir -p $(@D)
	python3 flow/sram_liberty.py $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(notdir $@) $@

$(BUILD)/kit/%.lef: flow/sram_lef.py
	@mkdir -p $(@D)
	python3 flow/sram_lef.py $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(notdir $@) $@

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,flow/synth.tcl $(RTL),design|kit|synth)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(TIMED) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +\S+ +cells$$" $(@D)/stat.rpt

# floorplan, macros and pins
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v $(SRAM_LEFS) FORCE
	$(call stamp,flow/floorplan.py flow/settings.py $< $(SRAM_LEFS),design|kit|floorplan)

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(TIMED) openroad -no_init -threads $(NUM_THREADS) -python -exit flow/floorplan.py > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -E "^(die|core|utilisation)" $(@D)/floorplan.log

# power grid and taps
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,flow/pdn.tcl $<,design|kit|pdn)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(@D)/pdn.log; exit 1; }

# scan replacement, global and detailed placement
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb $(SRAM_LIBS) FORCE
	$(call stamp,flow/place.tcl flow/scan_stitch.tcl flow/congestion.tcl flow/corners.tcl $(wildcard constraints/*.sdc) $< $(SRAM_LIBS),design|kit|place)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/place.log flow/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(@D)/place.log; then \
	  echo "$(SDC) names objects that the design does not have"; rm $@; exit 1; fi
	@sed -n '/^slow corner/,/^[^ ]/p' $(@D)/place.log | sed '$$d'
	$(OPENROAD) -log $(@D)/congestion.log flow/congestion.tcl > /dev/null || { tail -20 $(@D)/congestion.log; exit 1; }
	@grep -A12 "Final congestion report" $(@D)/congestion.log | grep -E "^(met|Total)"
	PICTURE_DB=$@ PICTURE_PNG=$(@D)/$(TOP).png QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > $(@D)/picture.log 2>&1

# clock trees, then setup and hold repair
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_trunk.tcl flow/repair.tcl flow/corners.tcl $(wildcard constraints/*.sdc) $<,design|kit|place|cts)

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }
	@sed -n '/^slow corner/,/^report_checks/p' $(@D)/cts.log | grep -E "WNS"
	PICTURE_DB=$@ PICTURE_PNG=$(@D)/$(TOP).png QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > $(@D)/picture.log 2>&1

# hold repair in shift mode
$(BUILD)/hold/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,flow/hold.tcl flow/corners.tcl $(wildcard constraints/*.sdc) $<,design|kit|place|hold)

$(BUILD)/hold/$(TOP).odb: $(BUILD)/hold/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/hold.log flow/hold.tcl > /dev/null || { tail -20 $(@D)/hold.log; exit 1; }
	@sed -n '/^shift mode/,$$p' $(@D)/hold.log | grep -E "^worst slack"

# global routing with repair and antenna repair
$(BUILD)/grt/inputs.sha: $(BUILD)/hold/$(TOP).odb FORCE
	$(call stamp,flow/grt.tcl flow/repair.tcl flow/corners.tcl $(wildcard constraints/*.sdc) $<,design|kit|place|grt)

$(BUILD)/grt/$(TOP).odb: $(BUILD)/grt/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/grt.log flow/grt.tcl > /dev/null || { tail -20 $(@D)/grt.log; exit 1; }
	@sed -n '/^slow corner/,/^report_checks/p' $(@D)/grt.log | grep -E "WNS"

# the clock trunk nets routed alone, globally and in detail, and checked for detours; then
# the global route of every other net around them
$(BUILD)/trunks/inputs.sha: $(BUILD)/grt/$(TOP).odb FORCE
	$(call stamp,flow/trunk_route.tcl flow/trunk_grt.tcl flow/trunk_check.tcl flow/corners.tcl $(wildcard constraints/*.sdc) $<,design|kit|place|grt|trunks)

$(BUILD)/trunks/$(TOP).odb: $(BUILD)/trunks/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/trunks.log flow/trunk_route.tcl > /dev/null || { tail -20 $(@D)/trunks.log; exit 1; }
	@grep -E "^trunks: " $(@D)/trunks.log
	$(OPENROAD) -log $(@D)/trunk_grt.log flow/trunk_grt.tcl > /dev/null || { tail -20 $(@D)/trunk_grt.log; exit 1; }
	@grep -A12 "Final congestion report" $(@D)/trunk_grt.log | grep -E "^Total"
	@sed -n '/^slow corner/,$$p' $(@D)/trunk_grt.log | grep -E "WNS"

# detailed routing and fill
$(BUILD)/route/inputs.sha: $(BUILD)/trunks/$(TOP).odb FORCE
	$(call stamp,flow/route.tcl flow/trunk_check.tcl $< $(BUILD)/trunks/$(TOP).guide,design|kit|trunks|route)

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/route.log flow/route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }
	@grep -E "Total number of violations|Number of violations" $(@D)/route.log | tail -1
	@grep -E "^route: " $(@D)/route.log
	PICTURE_DB=$@ PICTURE_PNG=$(@D)/$(TOP).png QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > $(@D)/picture.log 2>&1

# ECO rounds on a routed database with its sign-off extraction
# eco_round(round, database, layout folder): the repairs and the incremental global route
# run in one session, the detailed route in another. Where the detailed router finds a pin
# without an access point (DRT-1231), the nets that it names lose their wires in the saved
# database and the route runs again, five attempts at most.
define eco_round
signoff run $(SIGNOFF_CONFIG) -D layout=$(3) --only parasitics --out $(@D)/extracted -j $(NUM_THREADS) > $(@D)/extracted.log 2>&1 || { tail -20 $(@D)/extracted.log; exit 1; }
ECO_ROUND=$(1) ECO_ODB_IN=$(2) ECO_ODB_OUT=$(@D)/$(TOP)_grt.odb ECO_SPEF_DIR=$(@D)/extracted/parasitics \
  $(TIMED) $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
@grep -E "^eco: |^clock eco: " $(@D)/eco.log | tail -40
$(eco_detail)
endef

# eco_detail: the detailed route of an ECO round's globally routed database
# flow/eco_route.tcl picks its mode (flow/settings.tcl, eco_route_first_mode). A session that
# ends on pins without access points (no_access.txt) has their nets' wires taken off and runs
# again, from a new global route in mode full; one whose route of the changed nets left
# violations (violations.txt) runs again in full. Mode full takes two sessions, a global
# route and a detailed route. Seven sessions at most.
define eco_detail
@rm -f $@ $(@D)/violations.txt $(@D)/no_access.txt $(@D)/$(TOP)_full.odb $(@D)/$(TOP)_full.guide; export ECO_ODB_IN=$(@D)/$(TOP)_grt.odb ECO_ODB_OUT=$@; for attempt in 1 2 3 4 5 6 7; do \
  if $(OPENROAD) -log $(@D)/eco_route_$$attempt.log flow/eco_route.tcl > /dev/null; then \
    grep -E "^eco: " $(@D)/eco_route_$$attempt.log; if test -f $@; then exit 0; fi; continue; fi; \
  grep -E "^eco: " $(@D)/eco_route_$$attempt.log; \
  if test -s $(@D)/no_access.txt; then \
    $(OPENROAD) -log $(@D)/eco_unroute_$$attempt.log flow/eco_unroute.tcl > /dev/null || { tail -20 $(@D)/eco_unroute_$$attempt.log; exit 1; }; \
    rm -f $(@D)/$(TOP)_full.odb $(@D)/$(TOP)_full.guide; \
  elif ! grep -q "the next session routes in full" $(@D)/eco_route_$$attempt.log; then \
    tail -20 $(@D)/eco_route_$$attempt.log; exit 1; fi; \
done; test -f $@ || { echo "eco: no routed database after seven sessions"; exit 1; }
PICTURE_DB=$@ PICTURE_PNG=$(@D)/$(TOP).png QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > $(@D)/picture.log 2>&1
endef
ECO_INPUTS = flow/eco.tcl flow/eco_session.tcl flow/clock_eco.tcl flow/clock_balance.tcl flow/eco_route.tcl flow/eco_unroute.tcl flow/repair.tcl $(wildcard constraints/*.sdc)

# First round, on the route stage's result
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$(ECO_INPUTS) $<,design|kit|place|cts|grt|route|eco)

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha
	$(call eco_round,1,$(BUILD)/route/$(TOP).odb,$(BUILD)/route)

# Second round, on the extraction of the first round's routed result: the clock balance
# again on routed wires, and drive for the nets that the first round's estimates missed.
# The final stage reads its result.
$(BUILD)/eco2/inputs.sha: $(BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$(ECO_INPUTS) $<,design|kit|place|cts|grt|route|eco)

$(BUILD)/eco2/$(TOP).odb: $(BUILD)/eco2/inputs.sha
	$(call eco_round,2,$(BUILD)/eco/$(TOP).odb,$(BUILD)/eco)

# Third round, a touch-up on the extraction of the second round's result: a buffer at the
# driver of each data net over a limit at ss, and a split of each leaf clock net whose
# sink edge at tt is over the touch-up limit (flow/leaf_edges.tcl lists them, and checks
# the split nets on their estimates after the round). The final stage reads its result.
TOUCHUP_INPUTS = flow/eco_touchup.tcl flow/eco_session.tcl flow/leaf_edges.tcl flow/eco_route.tcl flow/eco_unroute.tcl $(wildcard constraints/*.sdc)
$(BUILD)/eco3/inputs.sha: $(BUILD)/eco2/$(TOP).odb FORCE
	$(call stamp,$(TOUCHUP_INPUTS) $<,design|kit|grt|route|eco|touchup)

$(BUILD)/eco3/$(TOP).odb: $(BUILD)/eco3/inputs.sha
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/eco2 --only parasitics --out $(@D)/extracted -j $(NUM_THREADS) > $(@D)/extracted.log 2>&1 || { tail -20 $(@D)/extracted.log; exit 1; }
	LEAF_ODB=$(BUILD)/eco2/$(TOP).odb LEAF_SPEF=$(@D)/extracted/parasitics/tt_025C_1v80.spef LEAF_OUT=$(@D)/leaf_edges.txt \
	  $(OPENROAD) -log $(@D)/leaf_edges.log flow/leaf_edges.tcl > /dev/null || { tail -20 $(@D)/leaf_edges.log; exit 1; }
	@grep -E "^leaf edges: " $(@D)/leaf_edges.log
	ECO_ODB_IN=$(BUILD)/eco2/$(TOP).odb ECO_ODB_OUT=$(@D)/$(TOP)_grt.odb ECO_SPEF_DIR=$(@D)/extracted/parasitics TOUCHUP_LEAVES=$(@D)/leaf_edges.txt \
	  $(TIMED) $(OPENROAD) -log $(@D)/touchup.log flow/eco_touchup.tcl > /dev/null || { tail -20 $(@D)/touchup.log; exit 1; }
	@grep -E "^touch-up: |^eco: touch-up" $(@D)/touchup.log
	if [ -s $(@D)/split_nets.txt ]; then \
	  LEAF_ODB=$(@D)/$(TOP)_grt.odb LEAF_NETS=$(@D)/split_nets.txt LEAF_FAIL=1 LEAF_OUT=$(@D)/leaf_edges_split.txt \
	    $(OPENROAD) -log $(@D)/leaf_edges_split.log flow/leaf_edges.tcl > /dev/null || { tail -20 $(@D)/leaf_edges_split.log; exit 1; }; \
	  grep -E "^leaf edges: " $(@D)/leaf_edges_split.log; fi
	$(eco_detail)

# final database, netlist and GDS
$(BUILD)/final/inputs.sha: $(BUILD)/eco3/$(TOP).odb FORCE
	$(call stamp,flow/final.tcl $<,design|kit)

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	$(OPENROAD) -log $(@D)/final.log flow/final.tcl > /dev/null || { tail -20 $(@D)/final.log; exit 1; }

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	$(TIMED) python3 flow/gds.py $< $@

# hand-off views from the final database and its sign-off extraction
$(BUILD)/handoff/SHA256SUMS: $(BUILD)/final/$(TOP).odb flow/handoff.tcl flow/handoff_views.sh $(SRAM_LIBS) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/final --only parasitics --out $(@D)/extracted -j $(NUM_THREADS) > $(@D)/extracted.log 2>&1 || { tail -20 $(@D)/extracted.log; exit 1; }
	$(TIMED) flow/handoff_views.sh $< $(@D) $(@D)/extracted/parasitics

# Released views: the LEF, the Liberty models and the pin order of the last hand-off build
# are copied into views/ to be committed. Sign-off compares them with the rebuilt ones.
.PHONY: release_views
release_views: $(BUILD)/handoff/SHA256SUMS
	cp $(BUILD)/handoff/$(TOP).lef $(BUILD)/handoff/$(TOP)_pins.csv $(BUILD)/handoff/$(TOP)_*_*.lib views/
	cd views && sha256sum -c --quiet --ignore-missing $(abspath $(BUILD))/handoff/SHA256SUMS

# the project's own checks on the final design, with the parasitics of the last sign-off run
# Every check runs, and the target fails at the end if any of them failed.
checks: $(BUILD)/final/$(TOP).odb
	@failed=; \
	scripts/clock_tree.sh $< $(BUILD)/signoff/$(TOP)/parasitics $(BUILD)/checks/clock_tree || failed="$$failed clock_tree"; \
	python3 scripts/scan_chains.py $(BUILD)/final/$(TOP).v || failed="$$failed scan_chains"; \
	python3 scripts/reset_views.py --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(BUILD)/final/$(TOP).v || failed="$$failed reset_views"; \
	SCAN_SHIFT_BUILD=$(BUILD)/checks/scan_shift scripts/scan_shift.sh $(BUILD)/final/$(TOP).v || failed="$$failed scan_shift"; \
	OCC_CAPTURE_BUILD=$(BUILD)/checks/occ_capture scripts/occ_capture.sh $(BUILD)/final/$(TOP).v $< $(BUILD)/signoff/$(TOP)/parasitics || failed="$$failed occ_capture"; \
	scripts/four_state_reset.sh || failed="$$failed four_state"; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# IR feed points where the assumed SoC met5 grid crosses the met4 straps
power_sources: $(BUILD)/pdn/$(TOP).odb
	openroad -no_init -python -exit flow/power_sources.py $< signoff/power_sources.toml

# whole sign-off from a clean checkout
# The own checks run whatever the sign-off gave, and the target fails at the end if either failed.
signoff: $(BUILD)/final/$(TOP).gds handoff
	@failed=; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(NUM_THREADS) || failed="$$failed $(TOP)"; \
	$(MAKE) checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

check_floorplan: $(BUILD)/place/$(TOP).odb
	openroad -no_init -python -exit scripts/check_floorplan.py $<
	python3 scripts/scan_chains.py $<

# checks
SIGNOFF_CONFIG := signoff/$(TOP).toml

model:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_THREADS)

early: $(BUILD)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(NUM_THREADS)

four_state:
	scripts/four_state_reset.sh

# reset assertions that reach clock-gate enables
.PHONY: reset_views
reset_views: $(BUILD)/synth/$(TOP).v
	python3 scripts/reset_views.py --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $<

ci: model bench four_state place early check_floorplan reset_views

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/hold $(BUILD)/trunks $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/eco2 $(BUILD)/eco3 $(BUILD)/final $(BUILD)/handoff $(BUILD)/checks $(BUILD)/kit
