SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LEVELS := export_slice export_unit

# Scan chains are stitched by place after global placement.
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
RTL := rtl/export_pkg.sv $(sort $(filter-out rtl/export_pkg.sv,$(wildcard rtl/*.sv)))

# Tool commands and the recipes that name them.
include tools/tools.mk

# Protocol models, run outside CI.
include model/model.mk

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes. Each stage waits on a stamp of sums that
# is rewritten only when the sums change, since file dates move whenever the checkout is laid anew.
# $(1) stamp file, $(2) input files, $(3) settings text
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

FORCE:

# PER LEVEL
# $(1) level, $(2) floorplan and grid flavour (slice or unit)
define level_rules
$(1)_SDC := constraints/$(1)_func.sdc
$(1)_LAYOUT_INPUTS := $$($(1)_SDC) $$($(1)_VIEWS) flow/common.tcl flow/kit.tcl flow/settings.tcl
$(1)_ENV := DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1)_func.sdc \
  SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) $$($(1)_LAYOUT_ENV)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/synth.sum,$(RTL) $$($(1)_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION) $(1) $$($(1)_BLACKBOXES)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/floorplan.sum,$(BUILD)/$(1)/synth.v flow/floorplan_$(2).tcl $$($(1)_LAYOUT_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/pdn.sum,$(BUILD)/$(1)/floorplan.odb flow/pdn_$(2).tcl flow/bump_feeds.tcl $$($(1)_LAYOUT_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/scan.sum,$(BUILD)/$(1)/pdn.odb flow/scan_swap.tcl $$($(1)_LAYOUT_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/gplace.sum,$(BUILD)/$(1)/scan.odb flow/gplace.tcl $(SCAN_STITCH_TCL) $$($(1)_LAYOUT_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/placed.sum,$(BUILD)/$(1)/gplace.odb flow/place.tcl flow/report_timing.tcl constraints/$(1)_mbist.sdc $$($(1)_LAYOUT_INPUTS),$(PNR_VERSION)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	$$(call run_synth,$(1))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call run_pnr,$(1),floorplan,flow/floorplan_$(2).tcl)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.sum
	$$(call run_pnr,$(1),pdn,flow/pdn_$(2).tcl)

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.sum
	$$(call run_pnr,$(1),scan,flow/scan_swap.tcl)

$(BUILD)/$(1)/gplace.odb: $(BUILD)/$(1)/gplace.sum
	$$(call run_pnr,$(1),gplace,flow/gplace.tcl)

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/placed.sum
	$$(call run_pnr,$(1),place,flow/place.tcl)
	$$(call run_pnr,$(1),timing_func,flow/report_timing.tcl,MODE=func)
	$$(call run_pnr,$(1),timing_mbist,flow/report_timing.tcl,MODE=mbist SDC_FILE=constraints/$(1)_mbist.sdc)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/picture.sum,$(BUILD)/$(1)/placed.def flow/picture.tcl,))
$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/placed.odb
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/picture.sum
	@echo "picture of $(1)"
	@$$($(1)_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash \
	  -log $(BUILD)/$(1)/logs/picture.log flow/picture.tcl > /dev/null 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-gplace $(1)-place $(1)-check $(1)-equivalence
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-gplace: $(BUILD)/$(1)/gplace.odb
$(1)-place: $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/placed.png
$(1)-check: $(BUILD)/$(1)/placed.odb
	$$(call run_check,$(1),placed,CHECK_CASE=$$(CHECK_CASE))
$(1)-equivalence: $(BUILD)/$(1)/gplace.odb
	$$(call run_equivalence,$(1),gplace)
endef

# The slice leaves its abstract and timing view at placement. The top is synthesized with the slice as
# a black box and laid out over those views.
export_slice_LAYOUT_ENV := BLOCK_VIEWS=1
export_unit_BLACKBOXES := export_slice
export_unit_LAYOUT_ENV := SLICE_LEF=$(BUILD)/export_slice/export_slice.lef SLICE_LIB=$(BUILD)/export_slice/export_slice.lib
export_unit_VIEWS := $(BUILD)/export_slice/export_slice.lef $(BUILD)/export_slice/export_slice.lib
$(BUILD)/export_slice/export_slice.lef $(BUILD)/export_slice/export_slice.lib: $(BUILD)/export_slice/placed.odb

$(eval $(call level_rules,export_slice,slice))
$(eval $(call level_rules,export_unit,unit))

# TARGETS
.PHONY: all synth floorplan place check ci-flow clean-flow
all: place
synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)
check: $(LEVELS:%=%-check)

# The floorplan check must fail on each of its own bad cases (tests/cases/floorplan_*.tcl).
.PHONY: check-cases
check-cases: $(BUILD)/export_slice/placed.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(MAKE) --no-print-directory export_slice-check CHECK_CASE=$$case > $(BUILD)/export_slice/logs/case.log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^$$expect" $(BUILD)/export_slice/logs/case.log \
	    || { echo "$$case: no '$$expect' line"; cat $(BUILD)/export_slice/logs/case.log; exit 1; }; \
	  echo "$$case: failed as expected ($$expect)"; \
	done

# The CI flow: the slice through global placement, its floorplan check and the proof of that netlist.
ci-flow: export_slice-gplace
	$(call run_check,export_slice,gplace)
	$(call run_equivalence,export_slice,gplace)

clean-flow:
	rm -rf $(LEVELS:%=$(BUILD)/%)
