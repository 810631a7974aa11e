# ----------------------------------------------------------------------
# Makefile
# Build of the scc block
# ----------------------------------------------------------------------

THREADS ?= 4
DESIGN  ?= design.json
OUT     ?= build/flow
STAMPS  := $(OUT)/stamps

# Sources and constraints come from the design description
field     = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(DESIGN))
RTL_FILES := $(call field," ".join(d["files"]))
FUNC_SDC  := $(call field,d["flow"]["sdc"][0])

export THREADS RTL_FILES FUNC_SDC
export FLOW_OUT := $(OUT)

OPENROAD      := openroad -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT       := QT_QPA_PLATFORM=offscreen klayout -z

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts hold global route final views signoff scan-shift xcheck ir image model test clean check-floorplan check-floorplan-cases early FORCE

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns when, and only when, something it reads has changed. Of the
# flow settings a stage reads only its own sections and the kit's.
# Settings that come from the environment are the third argument. Build
# outputs are named relative to OUT, so that a run copied to another folder
# keeps its stamps.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  $(OUT)/|  |'; $(if $(3),echo '$(3)';) awk -v titles='|Kit|$(2)|' \
	    '/^# -----/ { if (closing) closing = 0; else opening = 1; next } \
	     opening { keep = index(titles, "|" substr($$0, 3) "|") > 0; opening = 0; closing = 1 } keep && NF' \
	    flow/config.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one tool into a log, prints the log's tail on failure, keeps the time
define run
	@echo "$(1)"
	@start=$$(date +%s); \
	  $(2) > $(OUT)/$(1).log 2>&1 || { tail -30 $(OUT)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(OUT)/$(1).time
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(STAMPS)/synth: $(RTL_FILES) flow/synth.tcl flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Synthesis)

$(OUT)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)

$(STAMPS)/floorplan: $(OUT)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/pins.tcl \
                     flow/macros.tcl flow/pdn.tcl flow/sram_edges.tcl flow/pins/scc.pin_order flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Scan|Floorplan|Pins|Power grid|Routing)

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/place: $(OUT)/2_floorplan.odb flow/place.tcl flow/regions.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Scan|Floorplan|Placement)

$(OUT)/3_place.odb: $(STAMPS)/place
	$(call run,3_place,$(OPENROAD) flow/place.tcl)

$(STAMPS)/ir: $(OUT)/3_place.odb flow/ir.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Power grid)

$(OUT)/3_place.ir: $(STAMPS)/ir
	$(call run,3_ir,$(OPENROAD) flow/ir.tcl)

$(STAMPS)/image: $(OUT)/3_place.odb flow/image.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(OUT)/3_place.png: $(STAMPS)/image
	$(call run,3_image,$(KLAYOUT) -r flow/image.py -rd layout=$(OUT)/3_place.def -rd picture=$@)

$(STAMPS)/cts: $(OUT)/3_place.odb flow/cts.tcl flow/stitch.tcl flow/gates.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Scan|Scan chains|Clock tree)

$(OUT)/4_cts.odb: $(STAMPS)/cts
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)

$(STAMPS)/hold: $(OUT)/4_cts.odb flow/hold.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Clock tree)

$(OUT)/4_hold.odb: $(STAMPS)/hold
	$(call run,4_hold,$(OPENROAD) flow/hold.tcl)

$(STAMPS)/global: $(OUT)/4_hold.odb flow/route.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Clock tree|Routing|Global routing)

$(OUT)/5_global.odb: $(STAMPS)/global
	$(call run,5_global,$(OPENROAD) flow/route.tcl)

$(STAMPS)/route: $(OUT)/5_global.odb flow/detail.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Routing|Global routing|Detailed routing,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_FROM_ROUND=$(ROUTE_FROM_ROUND))

$(OUT)/5_route.odb: $(STAMPS)/route
	$(call run,5_route,$(OPENROAD) flow/detail.tcl)

$(STAMPS)/final: $(OUT)/5_route.odb flow/final.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Scan|Clock tree)

$(OUT)/6_final.odb: $(STAMPS)/final
	$(call run,6_final,$(OPENROAD) flow/final.tcl)

# Cell layouts of every flavour; the SRAMs have none and stay empty
CELL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
STREAM_LEFS = $(shell echo 'source flow/config.tcl; source flow/kit.tcl; puts [lef_files]' | tclsh)

$(STAMPS)/gds: $(OUT)/6_final.odb flow/stream.py FORCE
	$(call stamp,$(OUT)/6_final.def flow/stream.py)

$(OUT)/6_final.gds: $(STAMPS)/gds
	$(call run,6_gds,$(KLAYOUT) -r flow/stream.py -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$(OUT)/6_final.def -rd lefs="$(STREAM_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd empty="fakeram*" -rd out=$@)

$(STAMPS)/final_image: $(OUT)/6_final.odb flow/image.py FORCE
	$(call stamp,$(OUT)/6_final.def flow/image.py)

$(OUT)/6_final.png: $(STAMPS)/final_image
	$(call run,6_image,$(KLAYOUT) -r flow/image.py -rd layout=$(OUT)/6_final.def -rd picture=$@ -rd wires=1)

$(OUT)/6_final_%.lib: $(OUT)/6_final.odb flow/views.tcl
	$(call run,6_view_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb $(OUT)/3_place.png
cts: $(OUT)/4_cts.odb
hold: $(OUT)/4_hold.odb
global: $(OUT)/5_global.odb
route: $(OUT)/5_route.odb
final: $(OUT)/6_final.odb $(OUT)/6_final.gds $(OUT)/6_final.png
views: $(foreach corner,SS TT FF,$(OUT)/6_final_$(corner).lib)
ir: $(OUT)/3_place.ir
image: $(OUT)/3_place.png

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

CHECK_FLOORPLAN := CHECK_FLOORPLAN=$(OUT)/2_floorplan.odb CHECK_PLACED=$(OUT)/3_place.odb

check-floorplan: $(OUT)/3_place.odb
	$(CHECK_FLOORPLAN) CHECK_SETTINGS=flow/config.tcl $(OPENROAD) scripts/check_floorplan.tcl

# Each case must make the check fail
check-floorplan-cases: $(OUT)/3_place.odb
	@for settings in tests/cases/floorplan_*.tcl; do \
	  log=$(OUT)/$$(basename $$settings .tcl).log; \
	  if $(CHECK_FLOORPLAN) CHECK_SETTINGS=$$settings $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$settings: the check passed a bad input"; exit 1; \
	  fi; \
	  echo "$$settings: fails as expected"; grep -h "^MISS" $$log; \
	done

early: $(OUT)/3_place.odb
	signoff run signoff/scc.toml --early $(OUT)/3_place.odb

# Shift through every chain, and control outputs known after reset
scan-shift: $(OUT)/6_final.odb
	SCAN_SHIFT_DIR=$(OUT)/scan_shift scripts/scan_shift.sh $(OUT)/6_final.v

xcheck: $(OUT)/6_final.odb
	XCHECK_DIR=$(OUT)/xcheck scripts/xcheck.sh $(OUT)/6_final.v

# Every sign-off check and the project's own, from a clean checkout to GDS
signoff: final views
	THREADS=$(THREADS) scripts/signoff.sh $(OUT)

# ----------------------------------------------------------------------
# Other work
# ----------------------------------------------------------------------

model:
	$(MAKE) -C model

test:
	scripts/ci_test.sh

clean:
	rm -rf $(OUT)

FORCE:
