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

.PHONY: power_sources all synth floorplan pdn place cts hold grt route eco eco2 eco3 final gds handoff signoff checks check_floorplan model bench four_state early ci clean bench_advance FORCE
all: place

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
hold: $(BUILD)/hold/$(TOP).odb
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

# detailed routing and fill
$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(TOP).odb FORCE
	$(call stamp,flow/route.tcl $< $(BUILD)/grt/$(TOP).guide,design|kit|route)

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/route.log flow/route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }
	@grep -E "Total number of violations|Number of violations" $(@D)/route.log | tail -1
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
define eco_detail
@rm -f $@; export ECO_ODB_IN=$(@D)/$(TOP)_grt.odb ECO_ODB_OUT=$@; for attempt in 1 2 3 4 5; do \
  if $(OPENROAD) -log $(@D)/eco_route_$$attempt.log flow/eco_route.tcl > /dev/null; then \
    grep -E "^eco: " $(@D)/eco_route_$$attempt.log; exit 0; fi; \
  test -s $(@D)/no_access.txt || { tail -20 $(@D)/eco_route_$$attempt.log; exit 1; }; \
  grep -E "^eco: " $(@D)/eco_route_$$attempt.log; \
  $(OPENROAD) -log $(@D)/eco_unroute_$$attempt.log flow/eco_unroute.tcl > /dev/null || { tail -20 $(@D)/eco_unroute_$$attempt.log; exit 1; }; \
done; test -f $@ || { echo "eco: pins without access points after five attempts"; exit 1; }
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
	SCAN_SHIFT_BUILD=$(BUILD)/checks/scan_shift scripts/scan_shift.sh $(BUILD)/final/$(TOP).v || failed="$$failed scan_shift"; \
	OCC_CAPTURE_BUILD=$(BUILD)/checks/occ_capture scripts/occ_capture.sh $(BUILD)/final/$(TOP).v $< $(BUILD)/signoff/$(TOP)/parasitics || failed="$$failed occ_capture"; \
	scripts/four_state_reset.sh || failed="$$failed four_state"; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# IR feed points where the assumed SoC met5 grid crosses the met4 straps
power_sources: $(BUILD)/pdn/$(TOP).odb
	openroad -no_init -python -exit flow/power_sources.py $< signoff/power_sources.toml

# whole sign-off from a clean checkout
# Release 1.2 and the transmit-advance ECO are each signed off and checked whatever the
# other gave, and the target fails at the end if anything failed.
signoff: $(BUILD)/final/$(TOP).gds handoff advance_handoff
	@failed=; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(NUM_THREADS) || failed="$$failed $(TOP)"; \
	$(MAKE) checks || failed="$$failed checks"; \
	signoff run $(ADVANCE_CONFIG) --record -j $(NUM_THREADS) || failed="$$failed $(TOP)_advance"; \
	$(MAKE) checks_advance || failed="$$failed checks_advance"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

check_floorplan: $(BUILD)/place/$(TOP).odb
	openroad -no_init -python -exit scripts/check_floorplan.py $<
	python3 scripts/scan_chains.py $<

# Transmit-advance ECO on release 1.2's final database
# The release's sources are copied and patched under build/advance/src, where the
# release's synthesis script runs on the patched RTL. The ECO then works on a copy of
# the final database, so that release 1.2 still builds and signs off unchanged.
ADVANCE := $(BUILD)/advance
ADVANCE_SRC := $(ADVANCE)/src
ADVANCE_PATCHES := $(sort $(wildcard eco/advance/*.patch))
ADVANCE_CONFIG := signoff/$(TOP)_advance.toml
RELEASE_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: advance_src advance_synth
advance_src: $(ADVANCE_SRC)/patched
advance_synth: $(ADVANCE)/synth/$(TOP).v

$(ADVANCE_SRC)/patched: $(ADVANCE_PATCHES) eco/advance/relocate.py design.json $(RELEASE_SOURCES) $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*) flow/synth.tcl flow/settings.tcl
	rm -rf $(ADVANCE_SRC)
	mkdir -p $(ADVANCE_SRC)
	cp -r rtl tb model tests flow constraints design.json $(ADVANCE_SRC)/
	for patch in $(ADVANCE_PATCHES); do patch -s -p1 -d $(ADVANCE_SRC) < $$patch || exit 1; done
	cd $(ADVANCE_SRC) && python3 model/gen_cases.py > /dev/null
	python3 eco/advance/relocate.py $(ADVANCE_SRC)
	touch $@

# synthesis of the patched RTL with the release's script and settings
$(ADVANCE)/synth/inputs.sha: $(ADVANCE_SRC)/patched FORCE
	$(call stamp,$(addprefix $(ADVANCE_SRC)/,$(RELEASE_SOURCES) flow/synth.tcl),design|kit|synth)

$(ADVANCE)/synth/$(TOP).v: $(ADVANCE)/synth/inputs.sha
	cd $(ADVANCE_SRC) && RTL_FILES="$(RELEASE_SOURCES)" $(TIMED:$(@D)/runtime.txt=$(abspath $(@D))/runtime.txt) yosys -q -l $(abspath $(@D))/synth.log -c flow/synth.tcl
	cp $(ADVANCE_SRC)/build/synth/$(TOP).v $(ADVANCE_SRC)/build/synth/stat.rpt $(@D)/
	@grep -E "^ +[0-9]+ +\S+ +cells$$" $(@D)/stat.rpt

# registers whose next state the patch changes, from the generic netlists of both RTLs
$(ADVANCE)/registers/inputs.sha: $(ADVANCE_SRC)/patched FORCE
	$(call stamp,eco/advance/generic.tcl eco/advance/changed_registers.py $(RELEASE_SOURCES) $(addprefix $(ADVANCE_SRC)/,$(RELEASE_SOURCES)),design|kit|synth)

$(ADVANCE)/registers/roots.txt: $(ADVANCE)/registers/inputs.sha
	RTL_FILES="$(RELEASE_SOURCES)" PATCHED_ROOT=$(ADVANCE_SRC) GENERIC_OUT=$(@D) yosys -q -l $(@D)/generic.log -c eco/advance/generic.tcl
	python3 eco/advance/changed_registers.py $(@D)/release.json $(@D)/patched.json --work $(@D)/proof --out $@

# nets of the resynthesised netlist that the release's logic already computes, and
# changed registers whose new next state is their release D net behind one gate
$(ADVANCE)/points/points.txt: $(ADVANCE)/synth/$(TOP).v $(BUILD)/final/$(TOP).odb $(ADVANCE)/registers/roots.txt eco/advance/patch_points.py
	@mkdir -p $(@D)
	python3 eco/advance/patch_points.py --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --release $(BUILD)/final/$(TOP).v --patched $< --roots $(ADVANCE)/registers/roots.txt --work $(@D)/proof --out $@.new > $(@D)/points.log
	@mv $@.new $@
	@grep -E "points used|cells left" $(@D)/points.log

# their fan-in cones in the resynthesised netlist, cut at those points
$(ADVANCE)/eco/cones.txt: $(ADVANCE)/synth/$(TOP).v $(ADVANCE)/registers/roots.txt $(ADVANCE)/points/points.txt eco/advance/cones.tcl $(SRAM_LEFS)
	@mkdir -p $(@D)
	ADVANCE_NETLIST=$< ADVANCE_ROOTS=$(ADVANCE)/registers/roots.txt ADVANCE_POINTS=$(ADVANCE)/points/points.txt ADVANCE_CONES=$@.new \
	  openroad -no_init -exit -log $(@D)/cones.log eco/advance/cones.tcl > /dev/null || { tail -20 $(@D)/cones.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@grep -E "^cones: " $(@D)/cones.log

# tiles where the release's wires take half of the tracks on met1 to met4 or more
ADVANCE_CROWDED_THRESHOLD := 0.5
$(ADVANCE)/eco/crowded.txt: $(BUILD)/final/$(TOP).odb eco/advance/crowded.py
	@mkdir -p $(@D)
	openroad -no_init -python -exit eco/advance/crowded.py $< $@.new --threshold $(ADVANCE_CROWDED_THRESHOLD) > $(@D)/crowded.log 2>&1 || { tail -20 $(@D)/crowded.log; exit 1; }
	@grep "^crowded: " $(@D)/crowded.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the ECO on the release's final database, with the release's hand-off extraction
ADVANCE_ECO_INPUTS = eco/advance/eco.tcl eco/advance/settings.tcl eco/advance/route.tcl flow/eco_session.tcl flow/repair.tcl $(wildcard constraints/*.sdc)
$(ADVANCE)/eco/inputs.sha: $(BUILD)/final/$(TOP).odb $(BUILD)/handoff/SHA256SUMS $(ADVANCE)/eco/cones.txt $(ADVANCE)/eco/crowded.txt FORCE
	$(call stamp,$(ADVANCE_ECO_INPUTS) $(BUILD)/final/$(TOP).odb $(ADVANCE)/eco/cones.txt $(ADVANCE)/eco/crowded.txt,design|kit|grt|route|eco)

$(ADVANCE)/eco/$(TOP).odb: $(ADVANCE)/eco/inputs.sha
	ECO_ODB_IN=$(BUILD)/final/$(TOP).odb ECO_ODB_OUT=$(@D)/$(TOP)_grt.odb ECO_SPEF_DIR=$(BUILD)/handoff/extracted/parasitics ADVANCE_CONES=$(@D)/cones.txt ADVANCE_CROWDED=$(@D)/crowded.txt \
	  $(TIMED) $(OPENROAD) -log $(@D)/eco.log eco/advance/eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -E "^advance: " $(@D)/eco.log | grep -v "joins the chain"
	@rm -f $@ $(@D)/drc.rpt $(@D)/$(TOP)_detail.odb $(@D)/$(TOP)_antenna_*.odb
	ADVANCE_ROUTE_STEP=detail ECO_ODB_IN=$(@D)/$(TOP)_grt.odb ECO_ODB_OUT=$(@D)/$(TOP)_detail.odb \
	  $(OPENROAD) -log $(@D)/route_detail.log eco/advance/route.tcl > /dev/null || { tail -20 $(@D)/route_detail.log; exit 1; }
	@in=$(@D)/$(TOP)_detail.odb; for round in 1 2 3; do \
	  ADVANCE_ROUTE_STEP=antenna ECO_ODB_IN=$$in ECO_ODB_OUT=$(@D)/$(TOP)_antenna_$$round.odb \
	    $(OPENROAD) -log $(@D)/route_antenna_$$round.log eco/advance/route.tcl > /dev/null || { tail -20 $(@D)/route_antenna_$$round.log; exit 1; }; \
	  grep -E "^advance route: " $(@D)/route_antenna_$$round.log; \
	  in=$(@D)/$(TOP)_antenna_$$round.odb; if grep -q "^clean" $(@D)/antenna_diodes.txt; then break; fi; \
	done; \
	ADVANCE_ROUTE_STEP=finish ECO_ODB_IN=$$in ECO_ODB_OUT=$@ \
	  $(OPENROAD) -log $(@D)/route_finish.log eco/advance/route.tcl > /dev/null || { tail -20 $(@D)/route_finish.log; exit 1; }
	PICTURE_DB=$@ PICTURE_PNG=$(@D)/$(TOP).png QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > $(@D)/picture.log 2>&1
	@test -f $(@D)/drc.rpt || { echo "advance: the detailed route wrote no drc.rpt"; rm -f $@; exit 1; }
	@violations=$$(grep -c "violation type" $(@D)/drc.rpt || true); echo "advance: $$violations detailed-route violations"; \
	  if [ "$$violations" != 0 ]; then mv $@ $(@D)/$(TOP)_unrouted.odb; exit 1; fi

# final database, netlist, GDS and pictures of the ECO
$(ADVANCE)/final/$(TOP).odb: $(ADVANCE)/eco/$(TOP).odb eco/advance/final.tcl
	@mkdir -p $(@D)
	ADVANCE_ODB_IN=$< ADVANCE_FINAL=$(@D) $(OPENROAD) -log $(@D)/final.log eco/advance/final.tcl > /dev/null || { tail -20 $(@D)/final.log; exit 1; }
	PICTURE_DB=$@ PICTURE_CELLS=$(ADVANCE)/eco/new_cells.txt PICTURE_PNG=$(@D)/$(TOP)_advance.png PICTURE_ZOOM_PNG=$(@D)/$(TOP)_advance_zoom.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui eco/advance/picture.tcl > $(@D)/picture.log 2>&1

$(ADVANCE)/final/$(TOP).gds: $(ADVANCE)/final/$(TOP).odb flow/gds.py
	$(TIMED) python3 flow/gds.py $< $@

# hand-off views of the ECO from its final database and its sign-off extraction
$(ADVANCE)/handoff/SHA256SUMS: $(ADVANCE)/final/$(TOP).odb flow/handoff.tcl flow/handoff_views.sh $(SRAM_LIBS) $(wildcard constraints/*.sdc) $(ADVANCE_SRC)/patched
	@mkdir -p $(@D)
	signoff run $(ADVANCE_CONFIG) --only parasitics --out $(@D)/extracted -j $(NUM_THREADS) > $(@D)/extracted.log 2>&1 || { tail -20 $(@D)/extracted.log; exit 1; }
	$(TIMED) flow/handoff_views.sh $< $(@D) $(@D)/extracted/parasitics

# The frozen table of the ECO's sign-off lists the cells that it removed and the registers
# and clock gates that it added; checks_advance fails when the committed one is stale.
advance_frozen: $(ADVANCE)/eco/$(TOP).odb
	python3 eco/advance/frozen_table.py $(ADVANCE)/eco signoff/$(TOP)_advance_frozen.toml

.PHONY: advance advance_handoff advance_views advance_frozen checks_advance
advance: $(ADVANCE)/final/$(TOP).gds
advance_handoff: $(ADVANCE)/handoff/SHA256SUMS $(ADVANCE)/final/$(TOP).gds

# Released views of the ECO, beside the release's
advance_views: $(ADVANCE)/handoff/SHA256SUMS
	mkdir -p views/advance
	cp $(ADVANCE)/handoff/$(TOP).lef $(ADVANCE)/handoff/$(TOP)_pins.csv $(ADVANCE)/handoff/$(TOP)_*_*.lib views/advance/
	cd views/advance && sha256sum -c --quiet --ignore-missing $(abspath $(ADVANCE))/handoff/SHA256SUMS

# the project's own checks on the ECO's database, with the parasitics of its last sign-off run
checks_advance: $(ADVANCE)/final/$(TOP).odb
	@failed=; \
	python3 eco/advance/frozen_table.py --check $(ADVANCE)/eco signoff/$(TOP)_advance_frozen.toml || failed="$$failed frozen_table"; \
	scripts/clock_tree.sh $< $(BUILD)/signoff/$(TOP)_advance/parasitics $(ADVANCE)/checks/clock_tree || failed="$$failed clock_tree"; \
	python3 scripts/scan_chains.py $(ADVANCE)/final/$(TOP).v || failed="$$failed scan_chains"; \
	SCAN_SHIFT_BUILD=$(ADVANCE)/checks/scan_shift scripts/scan_shift.sh $(ADVANCE)/final/$(TOP).v || failed="$$failed scan_shift"; \
	OCC_CAPTURE_BUILD=$(ADVANCE)/checks/occ_capture scripts/occ_capture.sh $(ADVANCE)/final/$(TOP).v $< $(BUILD)/signoff/$(TOP)_advance/parasitics || failed="$$failed occ_capture"; \
	FOUR_STATE_DESIGN=$(ADVANCE_SRC)/design.json FOUR_STATE_BUILD=$(ADVANCE)/checks/four_state scripts/four_state_reset.sh || failed="$$failed four_state"; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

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

# The ECO's model tests and bench on the patched copy; its mutants and coverage run in
# make signoff, where the whole ECO sign-off runs.
bench_advance: $(ADVANCE_SRC)/patched
	python3 -m pytest -q -p no:cacheprovider $(ADVANCE_SRC)/model
	signoff run $(ADVANCE_CONFIG) --only lock,design,bench --out $(BUILD)/bench_advance -j $(NUM_THREADS)

ci: model bench bench_advance four_state place early check_floorplan

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/hold $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/eco2 $(BUILD)/eco3 $(BUILD)/final $(BUILD)/handoff $(BUILD)/checks $(BUILD)/kit $(BUILD)/advance
