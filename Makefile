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

OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
TIMED = /usr/bin/time -f "%e s elapsed, %M kB peak" -o $(@D)/runtime.txt

# stamp(files, settings stages): hash of the files and of the stages' settings
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); awk -v stages='^($(2))_' '/^set /{name=$$2} /^(#|$$)/{next} name ~ stages' $(SETTINGS); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan pdn place check_floorplan model bench four_state early ci clean FORCE
all: place

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb

# kit views used at run time
$(BUILD)/kit/%_TT_1p8V_25C.lib: flow/sram_liberty.py
	@mkdir -p $(@D)
	python3 flow/sram_liberty.py $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(notdir $@) $@

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,flow/synth.tcl $(RTL),design|kit|synth)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(TIMED) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +\S+ +cells$$" $(@D)/stat.rpt

# floorplan, macros and pins
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,flow/floorplan.py flow/settings.py $<,design|kit|floorplan)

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
	$(call stamp,flow/place.tcl flow/corners.tcl $(wildcard constraints/*.sdc) $< $(SRAM_LIBS),design|kit|place)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(TIMED) $(OPENROAD) -log $(@D)/place.log flow/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(@D)/place.log; then \
	  echo "$(SDC) names objects that the design does not have"; rm $@; exit 1; fi
	@sed -n '/^slow corner/,/^[^ ]/p' $(@D)/place.log | sed '$$d'
	@grep -A12 "Final congestion report" $(@D)/place.log | grep -E "^(met|Total)"
	PICTURE_DB=$@ PICTURE_PNG=$(@D)/$(TOP).png QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/picture.tcl > $(@D)/picture.log 2>&1

check_floorplan: $(BUILD)/place/$(TOP).odb
	openroad -no_init -python -exit scripts/check_floorplan.py $<

# checks
SIGNOFF_CONFIG := signoff/$(TOP).toml

model:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_THREADS)

early: $(BUILD)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(NUM_THREADS)

four_state:
	scripts/four_state_reset.sh

ci: model bench four_state place early check_floorplan

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/kit
