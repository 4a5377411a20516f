SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LEVELS := export_slice export_unit

# RELEASE
# The slice of release 1.1 is a functional ECO on release 1.0's routed slice (see FUNCTIONAL ECO), and the
# top is laid out over it. The top's flow, the own checks and the hand-off views read the slice's netlist,
# parasitics, chains and views from SLICE_RELEASE, and rtl/ and tb/ from the patched copy in ECO_SRC.
SLICE_RELEASE := $(BUILD)/export_slice_eco
UNIT_RELEASE := $(BUILD)/export_unit
ECO_SRC := $(BUILD)/eco/src

# Scan chains are stitched by place after global placement.
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
RTL := rtl/export_pkg.sv $(sort $(filter-out rtl/export_pkg.sv,$(wildcard rtl/*.sv)))

# The slice reads only its own files, so that a change at the top leaves the slice's stages alone.
export_slice_RTL := rtl/export_pkg.sv rtl/export_slice.sv $(sort $(wildcard rtl/slice_*.sv)) rtl/mbist_collar.sv \
  rtl/sram_64x256_wrap.sv rtl/sram_256x32_wrap.sv
export_unit_RTL := $(RTL)

# Tool commands and the recipes that name them.
include tools/tools.mk

# Protocol models and their wrong variants.
include model/model.mk

# The project's own sign-off scripts.
include tb/own_checks.mk

# Formal proofs of the ingress and crossbar.
include tb/formal/formal.mk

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

.PHONY: FORCE
FORCE:

# PER LEVEL
# $(1) level, $(2) floorplan and grid flavour (slice or unit)
define level_rules
$(1)_SDC := constraints/$(1)_func.sdc
$(1)_LAYOUT_INPUTS := $$($(1)_SDC) $$($(1)_VIEWS) flow/common.tcl flow/kit.tcl flow/settings.tcl $(PNR_STEPS_FILE)
$(1)_ENV := DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1)_func.sdc \
  SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) $$($(1)_LAYOUT_ENV)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/synth.sum,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION) $(1) $$($(1)_BLACKBOXES)))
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

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	@echo "picture of the final $(1)"
	@$$($(1)_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash \
	  -log $(BUILD)/$(1)/logs/picture_final.log flow/picture.tcl > /dev/null 2>&1

$(BUILD)/$(1)/final_small.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	@$$($(1)_ENV) PICTURE_STAGE=final PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash \
	  -log $(BUILD)/$(1)/logs/picture_small.log flow/picture.tcl > /dev/null 2>&1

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

# CLOCK TREE TO GDS
# Each stage loads the last one's database and times function, shift and MBIST at the slow and fast
# corners together. $(1) level
define closing_rules
$(1)_CLOSING_INPUTS := flow/corners.tcl flow/settings_closing.tcl flow/share_margins.tcl constraints/$(1)_shift.sdc \
  constraints/$(1)_mbist.sdc $$($(1)_LAYOUT_INPUTS)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/cts.sum,$(BUILD)/$(1)/placed.odb flow/cts.tcl $$($(1)_CTS_INPUTS) $$($(1)_CLOSING_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/grt.sum,$(BUILD)/$(1)/cts.odb flow/grt.tcl $$($(1)_CLOSING_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/route.sum,$(BUILD)/$(1)/grt.odb flow/route.tcl $$($(1)_CLOSING_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/eco.sum,$(BUILD)/$(1)/route.odb flow/eco.tcl $$($(1)_ECO_SCRIPT) $$($(1)_CLOSING_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/final.sum,$(BUILD)/$(1)/eco.odb flow/finish.tcl $$($(1)_CLOSING_INPUTS),$(PNR_VERSION)))
$$(eval $$(call content_stamp,$(BUILD)/$(1)/gds.sum,$(BUILD)/$(1)/final.odb flow/stream_gds.py $$($(1)_GDS_INPUTS),))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sum
	$$(call run_closing,$(1),cts,flow/cts.tcl)

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.sum
	$$(call run_closing,$(1),grt,flow/grt.tcl)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sum
	$$(call run_closing,$(1),route,flow/route.tcl)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sum
	$$(call run_closing,$(1),eco,$$(or $$($(1)_ECO_SCRIPT),flow/eco.tcl))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sum
	$$(call run_closing,$(1),final,flow/finish.tcl)
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sum
	$$(call stream_gds,$(1),$(BUILD)/$(1),$$($(1)_GDS_LEFS),$$($(1)_GDS_BLOCKS))

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-grt: $(BUILD)/$(1)/grt.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

KIT_LEFS = $(shell tclsh flow/kit_files.tcl tech_lef cell_lefs macro_lefs)
KIT_GDS = $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))

# The cells' and blocks' layouts merged into the DEF's. $(1) level, $(2) its folder, $(3) block LEFs,
# $(4) block GDS, $(5) the DEF when it lies in another folder
define stream_gds
	@echo "GDS of $(1)$(if $(filter-out $(BUILD)/$(1),$(2)), in $(2))"
	@mkdir -p $(2)/logs
	@klayout -zz -r flow/stream_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(or $(5),$(2)/final.def) \
	  -rd lefs="$(KIT_LEFS) $(3)" -rd layouts="$(KIT_GDS) $(4)" -rd empty='fakeram.*' \
	  -rd out=$(2)/final.gds > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; exit 1; }
	@grep -E "^(stage|error)" $(2)/logs/gds.log || true
endef

# SLICE VIEWS
# The routed slice leaves its abstract and a timing view for each corner, each written in a session of
# its own. The top is synthesized with the slice as a black box and laid out over those views.
VIEW_CORNERS := slow typical fast
SLICE_VIEWS := $(BUILD)/export_slice/export_slice.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/export_slice/export_slice_$(corner).lib)
# The sessions also keep each clock's mean register arrival, from which the hand-off constraints are written.
SLICE_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/export_slice/clock_arrival_$(corner).txt)
$(SLICE_VIEWS) $(SLICE_ARRIVALS) &: $(BUILD)/export_slice/views.sum
	$(foreach corner,$(VIEW_CORNERS),$(call run_closing,export_slice,views_$(corner),flow/views.tcl,VIEW_CORNER=$(corner)))
# The views' constraints are written by the same sessions.
$(BUILD)/export_slice/views_func.sdc: $(SLICE_VIEWS)

# THE TOP OVER THE 1.1 SLICE
# The top is synthesized with the slice as a black box and laid out over the views of the slice in
# SLICE_RELEASE, which the functional ECO writes. The slice's mean clock insertion is measured on that routed
# slice at several slews at the clock pin, one corner a session, and the top's tree sizes the delay ahead of
# each slice's clock pin from it.
SLICE_INSERTION := $(foreach corner,slow fast,$(SLICE_RELEASE)/clock_insertion_$(corner).txt)
$(SLICE_INSERTION) &: $(SLICE_RELEASE)/insertion.sum
	$(foreach corner,slow fast,$(call run_closing,export_slice_eco,insertion_$(corner),flow/slice_insertion.tcl,VIEW_CORNER=$(corner)))

export_unit_BLACKBOXES := export_slice
export_unit_LAYOUT_ENV := SLICE_LEF=$(SLICE_RELEASE)/export_slice.lef SLICE_LIB=$(SLICE_RELEASE)/export_slice_slow.lib \
  SLICE_LIB_FAST=$(SLICE_RELEASE)/export_slice_fast.lib SLICE_INSERTION=$(SLICE_RELEASE)/clock_insertion_slow.txt
export_unit_CTS_INPUTS := $(SLICE_INSERTION) flow/slice_clocks.tcl flow/timing_session.tcl
# The top's ECO stage also takes out the buffers that the repairs leave between the ends of each strip chain.
export_unit_ECO_SCRIPT := flow/eco_unit.tcl
export_unit_VIEWS := $(SLICE_RELEASE)/export_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_RELEASE)/export_slice_$(corner).lib)
export_unit_GDS_INPUTS := $(SLICE_RELEASE)/final.gds $(SLICE_RELEASE)/export_slice.lef
export_unit_GDS_LEFS := $(SLICE_RELEASE)/export_slice.lef
export_unit_GDS_BLOCKS := $(SLICE_RELEASE)/final.gds

$(eval $(call level_rules,export_slice,slice))
$(eval $(call level_rules,export_unit,unit))
$(eval $(call closing_rules,export_slice))
$(eval $(call closing_rules,export_unit))

# The views' stamp needs the slice's layout inputs, which the level's rules above define.
$(eval $(call content_stamp,$(BUILD)/export_slice/views.sum,$(BUILD)/export_slice/final.odb $(BUILD)/export_slice/final.spef flow/views.tcl flow/timing_session.tcl $(export_slice_LAYOUT_INPUTS),$(PNR_VERSION)))

.PHONY: export_slice-views
export_slice-views: $(SLICE_VIEWS)

# SLICE FEED POINTS
# The slice's IR run is fed where the top's straps land on its pins; signoff/export_slice.sources.toml is the
# committed copy, which the slice's rebuilt check holds to this one.
$(BUILD)/export_unit/slice_sources.toml: $(BUILD)/export_unit/pdn.odb flow/slice_feeds.tcl
	$(call run_pnr,export_unit,slice_feeds,flow/slice_feeds.tcl)

.PHONY: slice-feeds
slice-feeds: $(BUILD)/export_unit/slice_sources.toml

# HAND-OFF VIEWS
# Both levels as shader engine integration takes them, in $(VIEWS)/LEVEL: the merged GDS, the abstract, a
# timing view a corner, the final netlist and parasitics, the constraints of each mode at the ports, and
# each clock's mean register arrival. The kit's rule file has one extraction corner, so each level has one
# SPEF. manifest.txt gives every file's size and SHA-256.
VIEWS := $(BUILD)/views
MODES := func shift mbist

# The top's abstract and timing views are written like the slice's, one corner a session, each over the
# view of the same corner of the slice in SLICE_RELEASE.
UNIT_VIEWS := $(UNIT_RELEASE)/export_unit.lef $(foreach corner,$(VIEW_CORNERS),$(UNIT_RELEASE)/export_unit_$(corner).lib)
UNIT_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(UNIT_RELEASE)/clock_arrival_$(corner).txt)
$(eval $(call content_stamp,$(UNIT_RELEASE)/views.sum,$(BUILD)/export_unit/final.odb $(BUILD)/export_unit/final.spef $(SLICE_RELEASE)/export_slice.lef $(VIEW_CORNERS:%=$(SLICE_RELEASE)/export_slice_%.lib) flow/views.tcl flow/timing_session.tcl $(export_unit_LAYOUT_INPUTS),$(PNR_VERSION)))
$(UNIT_VIEWS) $(UNIT_ARRIVALS) &: $(UNIT_RELEASE)/views.sum
	$(foreach corner,$(VIEW_CORNERS),$(call run_closing,export_unit,views_$(corner),flow/views.tcl,VIEW_CORNER=$(corner) SLICE_VIEW_LIB=$(SLICE_RELEASE)/export_slice_$(corner).lib))

.PHONY: export_unit-views
export_unit-views: $(UNIT_VIEWS)

# $(1) level, $(2) folder of its GDS, abstract, timing views and clock arrivals, $(3) folder of its netlist
# and parasitics
define handoff_rules
$(1)_HANDOFF := $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef $(VIEW_CORNERS:%=_%.lib) .v .spef $(MODES:%=_%.sdc) _clock_arrival.txt)
$(1)_HANDOFF_INPUTS := $(2)/final.gds $(3)/final.v $(3)/final.spef $(2)/$(1).lef \
  $(VIEW_CORNERS:%=$(2)/$(1)_%.lib) $(VIEW_CORNERS:%=$(2)/clock_arrival_%.txt) \
  $(MODES:%=constraints/$(1)_%.sdc) flow/handoff_sdc.tcl

$$(eval $$(call content_stamp,$(2)/handoff.sum,$$($(1)_HANDOFF_INPUTS),))
$$($(1)_HANDOFF) &: $(2)/handoff.sum
	@echo "hand-off views of $(1) from $(2)"
	@rm -rf $(VIEWS)/$(1) && mkdir -p $(VIEWS)/$(1)
	@cp $(2)/final.gds $(VIEWS)/$(1)/$(1).gds
	@cp $(2)/$(1).lef $(VIEW_CORNERS:%=$(2)/$(1)_%.lib) $(VIEWS)/$(1)/
	@cp $(3)/final.v $(VIEWS)/$(1)/$(1).v
	@cp $(3)/final.spef $(VIEWS)/$(1)/$(1).spef
	@{ echo "# clock corner mean register arrival after the clock port (ps)"; \
	  for corner in $(VIEW_CORNERS); do sed "s/ / $$$$corner /" $(2)/clock_arrival_$$$$corner.txt; done; } \
	  > $(VIEWS)/$(1)/$(1)_clock_arrival.txt
	@for mode in $(MODES); do \
	  tclsh flow/handoff_sdc.tcl constraints/$(1)_$$$$mode.sdc $(2)/clock_arrival_slow.txt \
	    $(2)/clock_arrival_fast.txt $(VIEWS)/$(1)/$(1)_$$$$mode.sdc; \
	done
endef

# The slice from SLICE_RELEASE, and the top from its own folder.
$(eval $(call handoff_rules,export_slice,$(SLICE_RELEASE),$(SLICE_RELEASE)))
$(eval $(call handoff_rules,export_unit,$(UNIT_RELEASE),$(BUILD)/export_unit))

HANDOFF := $(export_slice_HANDOFF) $(export_unit_HANDOFF)
$(VIEWS)/manifest.txt: $(HANDOFF)
	@cd $(VIEWS) && { echo "# file bytes sha256"; \
	  for file in $(HANDOFF:$(VIEWS)/%=%); do echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; done; } \
	  > manifest.txt.tmp && mv manifest.txt.tmp manifest.txt
	@echo "hand-off views listed in $(VIEWS)/manifest.txt"

.PHONY: views
views: $(VIEWS)/manifest.txt

# The top's abstract and slow timing view in a wrapper that registers a few of its ports from outside,
# placed and timed against the unit's port budgets, with the pin sides and supply pins of the abstract.
# Each case in tests/cases/views_*.tcl spoils a copy of one view, and the check must fail on it.
VIEWS_CHECK := $(BUILD)/views_check
.PHONY: check-views check-views-cases views-check-case
check-views: $(export_unit_HANDOFF)
	$(call run_views_check,$(VIEWS_CHECK))

check-views-cases: $(export_unit_HANDOFF)
	@mkdir -p $(VIEWS_CHECK)
	@for case in tests/cases/views_*.tcl; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(MAKE) --no-print-directory views-check-case CHECK_CASE=$$case > $(VIEWS_CHECK)/case.log 2>&1; then \
	    echo "$$case: the check passed a bad view"; exit 1; \
	  fi; \
	  grep -q "^$$expect" $(VIEWS_CHECK)/case.log \
	    || { echo "$$case: no '$$expect' line"; cat $(VIEWS_CHECK)/case.log; exit 1; }; \
	  echo "$$case: failed as expected ($$expect)"; \
	done

# One case on the views as they stand, so that the loop above builds nothing.
views-check-case:
	$(call run_views_check,$(VIEWS_CHECK)/case,CHECK_CASE=$(CHECK_CASE))

# TARGETS
.PHONY: all synth floorplan place check gds ci-flow clean-flow
all: gds
synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)
check: $(LEVELS:%=%-check)
gds: $(LEVELS:%=%-gds)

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
	rm -rf $(LEVELS:%=$(BUILD)/%) $(SLICE_RELEASE) $(BUILD)/eco

# IR MAPS
# One map for each rail of each level on both workloads, from the sign-off runs' voltage tables, at the
# typical corner's 0.7 V. The scale ends at the level's share of the drop limit. The top's maps leave out
# the one node at which the sign-off run loads each slice (see runs/ir.rst).
IR_SUPPLY := 0.7
export_slice_IR_LIMIT := 0.6
export_unit_IR_LIMIT := 1.8
export_unit_IR_EXCLUDE := ^u_slice[0-3]$$
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(BUILD)/ir_maps
	@for level in export_slice export_unit; do \
	  limit=$$( [ $$level = export_slice ] && echo $(export_slice_IR_LIMIT) || echo $(export_unit_IR_LIMIT) ); \
	  exclude=; [ $$level = export_unit ] && exclude='$(export_unit_IR_EXCLUDE)'; \
	  for workload in export mbist; do \
	    run=$(BUILD)/signoff/$$level; [ $$workload = mbist ] && run=$(BUILD)/signoff/$${level}_mbist; \
	    for net in VDD VSS; do \
	      python3 flow/ir_map.py $$run/ir/$$net.voltage.csv $$net --supply $(IR_SUPPLY) --limit $$limit \
	        $${exclude:+--exclude "$$exclude"} \
	        $(BUILD)/ir_maps/$${level}_$${workload}_$$net.png || exit 1; \
	    done; \
	  done; \
	done

# FUNCTIONAL ECO
# Release 1.1 is an ECO on release 1.0's routed slice, which the rules above rebuild from rtl/ and tb/ as
# released. A copy of both takes the patches of eco/ in name order; the slice is synthesized from the copy
# with the released slice's script and settings, and flow/eco_function.tcl carries the registers whose
# logic changed into the routed database. The sign-off configuration reads the design from the copy.
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

# Slice sources that a patch adds are synthesized too.
ECO_ADDED := $(sort $(shell sed -n 's|^+++ b/\(rtl/slice_[A-Za-z0-9_]*\.sv\).*|\1|p' /dev/null $(ECO_PATCHES)))
export_slice_eco_RTL := $(addprefix $(ECO_SRC)/,$(export_slice_RTL) $(filter-out $(export_slice_RTL),$(ECO_ADDED)))

$(eval $(call content_stamp,$(BUILD)/eco/src.sum,$(sort $(shell find rtl tb -type f)) $(ECO_PATCHES) $(LEVELS:%=designs/%.json) flow/eco_design.py,$(ECO_PATCHES)))
$(ECO_SRC)/patches.txt: $(BUILD)/eco/src.sum
	@echo "sources of the ECO in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@: > $(ECO_SRC)/patches.txt.tmp
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "$$patch does not apply to rtl/ and tb/"; exit 1; }; \
	  echo "$$patch $$(sha256sum < $$patch | cut -d ' ' -f 1)" >> $(ECO_SRC)/patches.txt.tmp; \
	done
	@for level in $(LEVELS); do \
	  python3 flow/eco_design.py designs/$$level.json $(ECO_SRC) $(ECO_ADDED) > $(BUILD)/eco/$$level.json; \
	done
	@mv $(ECO_SRC)/patches.txt.tmp $(ECO_SRC)/patches.txt
	@echo "$$(wc -l < $(ECO_SRC)/patches.txt) patches applied"
$(export_slice_eco_RTL) $(LEVELS:%=$(BUILD)/eco/%.json): $(ECO_SRC)/patches.txt

$(eval $(call content_stamp,$(SLICE_RELEASE)/synth.sum,$(export_slice_eco_RTL) $(export_slice_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION) export_slice))
$(SLICE_RELEASE)/synth.v: $(SLICE_RELEASE)/synth.sum
	$(call run_synth_into,export_slice,$(SLICE_RELEASE),$(export_slice_eco_RTL))

# The stage starts from the released slice's routed database and its synthesized netlist.
export_slice_eco_ENV := DESIGN=export_slice OUT_DIR=$(SLICE_RELEASE) SDC_FILE=$(export_slice_SDC) \
  RELEASED_DIR=$(BUILD)/export_slice PNR_ECO_STEPS=$(PNR_ECO_STEPS_FILE)
# Its database is finished as the released slice's is.
ECO_RELEASED := $(addprefix $(BUILD)/export_slice/,final.odb synth.v gplace.v scan_chains.txt)
$(eval $(call content_stamp,$(SLICE_RELEASE)/eco.sum,$(ECO_RELEASED) $(SLICE_RELEASE)/synth.v flow/eco_function.tcl flow/eco_netlist.tcl $(PNR_ECO_STEPS_FILE) $(export_slice_CLOSING_INPUTS),$(PNR_VERSION)))
$(eval $(call content_stamp,$(SLICE_RELEASE)/final.sum,$(SLICE_RELEASE)/eco.odb flow/finish.tcl $(export_slice_CLOSING_INPUTS),$(PNR_VERSION)))
$(BUILD)/export_slice/gplace.v $(BUILD)/export_slice/scan_chains.txt: $(BUILD)/export_slice/gplace.odb
$(SLICE_RELEASE)/eco.odb: $(SLICE_RELEASE)/eco.sum
	$(call run_closing,export_slice_eco,eco_function,flow/eco_function.tcl)
$(SLICE_RELEASE)/scan_chains.txt: $(SLICE_RELEASE)/eco.odb
$(SLICE_RELEASE)/final.odb: $(SLICE_RELEASE)/final.sum
	$(call run_closing,export_slice_eco,final,flow/finish.tcl)
$(SLICE_RELEASE)/final.def $(SLICE_RELEASE)/final.v $(SLICE_RELEASE)/final.spef: $(SLICE_RELEASE)/final.odb

$(eval $(call content_stamp,$(SLICE_RELEASE)/gds.sum,$(SLICE_RELEASE)/final.odb flow/stream_gds.py,))
$(SLICE_RELEASE)/final.gds: $(SLICE_RELEASE)/gds.sum
	$(call stream_gds,export_slice,$(SLICE_RELEASE),,)

# Views of the 1.1 slice for the top, written as the released slice's are.
ECO_VIEWS := $(SLICE_RELEASE)/export_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_RELEASE)/export_slice_$(corner).lib)
ECO_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(SLICE_RELEASE)/clock_arrival_$(corner).txt)
$(eval $(call content_stamp,$(SLICE_RELEASE)/views.sum,$(SLICE_RELEASE)/final.odb $(SLICE_RELEASE)/final.spef flow/views.tcl flow/timing_session.tcl $(export_slice_LAYOUT_INPUTS),$(PNR_VERSION)))
$(ECO_VIEWS) $(ECO_ARRIVALS) &: $(SLICE_RELEASE)/views.sum
	$(foreach corner,$(VIEW_CORNERS),$(call run_closing,export_slice_eco,views_$(corner),flow/views.tcl,VIEW_CORNER=$(corner)))
$(SLICE_RELEASE)/views_func.sdc: $(ECO_VIEWS)
$(eval $(call content_stamp,$(SLICE_RELEASE)/insertion.sum,$(SLICE_RELEASE)/final.odb $(SLICE_RELEASE)/final.spef $(SLICE_RELEASE)/views_func.sdc flow/slice_insertion.tcl flow/timing_session.tcl flow/settings_closing.tcl $(export_slice_LAYOUT_INPUTS),$(PNR_VERSION)))

# The own checks read the patched copy of the sources, and the unit's RTL there holds the slice sources
# that a patch adds.
RELEASE_RTL := $(addprefix $(ECO_SRC)/,$(RTL) $(filter-out $(RTL),$(ECO_ADDED)))
four-state four-state-bad mbist-netlist: $(ECO_SRC)/patches.txt

.PHONY: eco eco-source eco-synth eco-layout eco-gds eco-views
eco-source: $(ECO_SRC)/patches.txt
eco-synth: $(SLICE_RELEASE)/synth.v
eco-layout: $(SLICE_RELEASE)/final.odb $(SLICE_RELEASE)/scan_chains.txt
eco-gds: $(SLICE_RELEASE)/final.gds
eco-views: $(ECO_VIEWS)
eco: eco-gds eco-views

# THE FAILING CASE ON RELEASE 1.0
# The test patch alone on a copy of rtl/ and tb/: the sign-off command's bench reads release 1.0's RTL
# (-D source=eco10), and the order run must fail on the lone list's rate, which tb/walk_case/walk_case_10.py
# prints. WALK10_PATCHES adds the RTL patch too, the spoiled case, on which the check must fail.
WALK10_PATCHES ?= eco/lone_list_walk_bench.patch
WALK10 := $(BUILD)/eco10
.PHONY: walk-case-10
walk-case-10:
	@rm -rf $(WALK10) && mkdir -p $(WALK10)/src
	@cp -r rtl tb $(WALK10)/src/
	@for patch in $(WALK10_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(WALK10)/src < $$patch \
	    || { echo "$$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@python3 flow/eco_design.py designs/export_slice.json $(WALK10)/src \
	  $(sort $(shell sed -n 's|^+++ b/\(rtl/slice_[A-Za-z0-9_]*\.sv\).*|\1|p' /dev/null $(WALK10_PATCHES))) \
	  > $(WALK10)/export_slice.json
	@signoff run signoff/export_slice.toml -D source=eco10 --only design,bench -j 8 --out $(WALK10)/run \
	  > $(WALK10)/run.txt 2>&1 || true
	@python3 tb/walk_case/walk_case_10.py $(WALK10)/run

# SIGN-OFF
# Release 1.0's slice to GDS with the released flow, the slice's functional ECO of release 1.1 to GDS and
# views, and the top laid out over the 1.1 slice. The sign-off command then runs on the 1.1 slice and on the
# top over it, followed by the project's own checks, the formal proofs, the IR maps and the hand-off views.
# The slice runs first, since the top's run needs the slice's passing run on the same GDS.
.PHONY: signoff
# Named apart from MAKE, so that make -n prints this recipe instead of running it.
SIGNOFF_MAKE = $(MAKE)
signoff: gds eco $(LEVELS:%=$(BUILD)/eco/%.json) $(BUILD)/export_unit/slice_sources.toml
	@status=0; \
	  signoff run signoff/export_slice.toml -j 8 || status=1; \
	  signoff run signoff/export_slice.toml -D workload=mbist --only power,ir -j 8 \
	    --out $(BUILD)/signoff/export_slice_mbist || status=1; \
	  signoff run signoff/export_unit.toml -j 8 || status=1; \
	  signoff run signoff/export_unit.toml -D workload=mbist --only power,ir -j 8 \
	    --out $(BUILD)/signoff/export_unit_mbist || status=1; \
	  $(SIGNOFF_MAKE) -k check own-checks ir-maps views check-views check-views-cases \
	    proof-skid proof-skid-holding proof-skid-worst proof-skid-tight \
	    proof-mutant-96 proof-mutant-96-mbist proof-mutant-99 proof-mutant-99-mbist \
	    proof-mutant-108 proof-mutant-108-mbist proof-notice-mbist proof-notice-mbist-nohold || status=1; \
	  exit $$status

# CONSTRAINT AUDIT PROBE
# Times the sign-off command's constraint audit steps over a sign-off run's own database and parasitics: a
# full timing update, the tag and path counts, the census between clocks and single-port traces, with clock
# path pessimism removal on and then off. The timer's tag counters exist in OpenROAD only.
PROBE_RUN ?= $(BUILD)/signoff/export_unit
PROBE_INPUTS := exp0_color[3] exp0_valid rb0_ready launch_valid
PROBE_OUTPUTS := rb0_color[3] exp0_ready
# The slice's slow view that the top's configuration names; audit-probe-14 read the released slice's.
PROBE_SLICE_LIB ?= $(SLICE_RELEASE)/export_slice_slow.lib
.PHONY: audit-probe
audit-probe:
	@mkdir -p $(BUILD)/audit_probe
	PROBE_RUN=$(PROBE_RUN) PROBE_LEVEL=export_unit PROBE_MODE=func \
	  PROBE_SLICE_LIB=$(PROBE_SLICE_LIB) \
	  PROBE_INPUTS="$(PROBE_INPUTS)" PROBE_OUTPUTS="$(PROBE_OUTPUTS)" \
	  openroad -no_splash -no_init -threads 1 -exit flow/audit_probe.tcl > $(BUILD)/audit_probe/probe.log 2>&1
	@grep '^probe:' $(BUILD)/audit_probe/probe.log
