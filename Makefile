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
SHIFT_SDC := constraints/scc_shift.sdc

export THREADS RTL_FILES FUNC_SDC
export FLOW_OUT := $(OUT)

OPENROAD      := openroad -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT       := QT_QPA_PLATFORM=offscreen klayout -z

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: unit synth floorplan gpl place cts hold global route repair final views gds signoff scan-shift xcheck power ir image model test clean check-floorplan \
        check-floorplan-cases check-supply-cases early eco-bench eco handoff collect FORCE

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

# Each bank pair's queue logic must stay apart up to its forwarded word, so
# that its entries can sit beside the pair's own macros
$(OUT)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)
	@python3 scripts/pair_cones.py $@ > $(OUT)/1_synth.pairs || { cat $(OUT)/1_synth.pairs; rm -f $@; exit 1; }

$(STAMPS)/floorplan: $(OUT)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/pins.tcl \
                     flow/macros.tcl flow/pdn.tcl flow/sram_edges.tcl flow/pins/scc.pin_order flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Scan|Floorplan|Pins|Power grid|Routing)

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Supply reach of every row and SRAM pin. The report counts only with its
# verdict as the last line.
$(STAMPS)/supply: $(OUT)/2_floorplan.odb scripts/check_supply.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Floorplan)

$(OUT)/2_supply.rpt: $(STAMPS)/supply
	$(call run,2_supply,SUPPLY_DB=$(OUT)/2_floorplan.odb SUPPLY_REPORT=$@ $(OPENROAD) scripts/check_supply.tcl)
	@tail -n 1 $@ | grep -qx "all supply targets met" || { echo "$@: no verdict"; exit 1; }

# Global placement waits for the supply check but does not read it, so a
# change to the check alone reruns only the check. The stage fails on a
# diverged global placement.
$(STAMPS)/gpl: $(OUT)/2_floorplan.odb flow/gpl.tcl flow/regions.tcl $(FUNC_SDC) flow/kit.tcl FORCE | $(OUT)/2_supply.rpt
	$(call stamp,$(filter-out FORCE,$^),Scan|Floorplan|Placement)

$(OUT)/3_gpl.odb: $(STAMPS)/gpl
	$(call run,3_gpl,$(OPENROAD) flow/gpl.tcl)
	@scripts/check_place_log.sh $(OUT)/3_gpl.log > $(OUT)/3_gpl.check || { cat $(OUT)/3_gpl.check; rm -f $@; exit 1; }

$(STAMPS)/place: $(OUT)/3_gpl.odb flow/place.tcl flow/regions.tcl $(FUNC_SDC) flow/kit.tcl FORCE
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

$(STAMPS)/route: $(OUT)/5_global.odb flow/detail.tcl flow/droute.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Routing|Global routing|Detailed routing,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_FROM_ROUND=$(ROUTE_FROM_ROUND) ROUTE_MORE=$(ROUTE_MORE))

$(OUT)/5_route.odb: $(STAMPS)/route
	$(call run,5_route,$(OPENROAD) flow/detail.tcl)

# With route_repair set, the final stage reads the repaired database
ROUTE_REPAIR := $(shell echo 'source flow/config.tcl; puts $$route_repair' | tclsh)
ROUTED       := $(OUT)/$(if $(filter 1,$(ROUTE_REPAIR)),5_repair.odb,5_route.odb)

$(STAMPS)/repair: $(OUT)/5_route.odb flow/repair.tcl flow/droute.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Scan|Placement|Clock tree|Routing|Global routing|Detailed routing|Routed repair)

$(OUT)/5_repair.odb: $(STAMPS)/repair
	$(call run,5_repair,$(OPENROAD) flow/repair.tcl)

$(STAMPS)/final: $(ROUTED) flow/final.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Scan|Clock tree|Routed repair)

$(OUT)/6_final.odb: $(STAMPS)/final
	$(call run,6_final,$(OPENROAD) flow/final.tcl)

# The final database of an ECO folder (ECO_FOLDER=1) comes from the eco
# target, so its GDS and views do not call on the stages
FINAL_DB := $(if $(filter 1,$(ECO_FOLDER)),,$(OUT)/6_final.odb)

# Cell layouts of every flavour; the SRAMs have none and stay empty
CELL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
STREAM_LEFS = $(shell echo 'source flow/config.tcl; source flow/kit.tcl; puts [lef_files]' | tclsh)

$(STAMPS)/gds: $(FINAL_DB) flow/stream.py FORCE
	$(call stamp,$(OUT)/6_final.def flow/stream.py)

$(OUT)/6_final.gds: $(STAMPS)/gds
	$(call run,6_gds,$(KLAYOUT) -r flow/stream.py -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$(OUT)/6_final.def -rd lefs="$(STREAM_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd empty="fakeram*" -rd out=$@)

$(STAMPS)/final_image: $(OUT)/6_final.odb flow/image.py FORCE
	$(call stamp,$(OUT)/6_final.def flow/image.py)

$(OUT)/6_final.png: $(STAMPS)/final_image
	$(call run,6_image,$(KLAYOUT) -r flow/image.py -rd layout=$(OUT)/6_final.def -rd picture=$@ -rd wires=1)

$(OUT)/6_final_%.lib: $(FINAL_DB) flow/views.tcl $(FUNC_SDC)
	$(call run,6_view_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(OUT)/6_final_func.sdc: $(FINAL_DB) flow/modes.tcl $(FUNC_SDC)
	$(call run,6_mode_func,VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) $(OPENROAD) flow/modes.tcl)

$(OUT)/6_final_shift.sdc: $(FINAL_DB) flow/modes.tcl $(SHIFT_SDC)
	$(call run,6_mode_shift,VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) $(OPENROAD) flow/modes.tcl)

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb $(OUT)/2_supply.rpt
gpl: $(OUT)/3_gpl.odb
place: $(OUT)/3_place.odb $(OUT)/3_place.png
cts: $(OUT)/4_cts.odb
hold: $(OUT)/4_hold.odb
global: $(OUT)/5_global.odb
route: $(OUT)/5_route.odb
repair: $(OUT)/5_repair.odb
final: $(OUT)/6_final.odb $(OUT)/6_final.gds $(OUT)/6_final.png
views: $(foreach corner,SS TT FF,$(OUT)/6_final_$(corner).lib) $(OUT)/6_final_func.sdc $(OUT)/6_final_shift.sdc
gds: $(OUT)/6_final.gds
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

# Floorplans with one rail or SRAM pin stack removed, checked side by side.
# Each must make the supply check fail on a miss of its own, since a crash
# would prove nothing.
SUPPLY_CASES := $(OUT)/supply_cases

check-supply-cases: $(OUT)/2_floorplan.odb
	@rm -rf $(SUPPLY_CASES)
	@mkdir -p $(SUPPLY_CASES)
	@SUPPLY_DB=$< SUPPLY_CASES=$(SUPPLY_CASES) $(OPENROAD) tests/cases/supply_stacks.tcl > $(SUPPLY_CASES)/cases.log 2>&1 || \
	  { tail -30 $(SUPPLY_CASES)/cases.log; exit 1; }
	@grep -h "case:" $(SUPPLY_CASES)/cases.log
	@for case in rail_stack sram_stack; do \
	  base=$(SUPPLY_CASES)/$$case; \
	  { SUPPLY_DB=$$base.odb SUPPLY_REPORT=$$base.rpt $(OPENROAD) scripts/check_supply.tcl > $$base.log 2>&1; \
	    echo $$? > $$base.status; } & \
	done; wait
	@for case in rail_stack sram_stack; do \
	  base=$(SUPPLY_CASES)/$$case; \
	  if [ "$$(cat $$base.status)" = 0 ]; then echo "$$case: the supply check passed a bad input"; exit 1; fi; \
	  grep -q "^MISS" $$base.rpt || { echo "$$case: the supply check failed without a miss"; tail -30 $$base.log; exit 1; }; \
	  echo "$$case: fails as expected"; grep -h "^MISS" $$base.rpt; \
	done

early: $(OUT)/3_place.odb
	signoff run signoff/scc.toml --early $(OUT)/3_place.odb

# Shift through every chain, and control outputs known after reset
scan-shift: $(OUT)/6_final.odb
	SCAN_SHIFT_DIR=$(OUT)/scan_shift scripts/scan_shift.sh $(OUT)/6_final.v

xcheck: $(OUT)/6_final.odb
	XCHECK_DIR=$(OUT)/xcheck scripts/xcheck.sh $(OUT)/6_final.v

# Workload power at TT, from the final netlist's simulated activity
power: $(OUT)/6_final.odb
	POWER_DIR=$(OUT)/power scripts/power.sh $(OUT)

# Every sign-off check and the project's own, for the base and for the
# late change built on it
signoff: final views
	$(MAKE) OUT=$(ECO_OUT) BASE=$(OUT) eco
	THREADS=$(THREADS) scripts/signoff.sh $(OUT) $(ECO_OUT)

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# The late change builds in a folder of its own (OUT) from the routed base
# (BASE). Its patches apply to a copy of the sources under OUT, so the
# frozen RTL and scripts stay as they are and still rebuild the base.
BASE        ?= build/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC     := $(OUT)/src
BENCH_FILES := $(call field," ".join(d["bench"]["files"]))
MODEL_FILES := $(wildcard rtl/models/*.sv)

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(DESIGN)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); move = lambda files: [sys.argv[2] + "/" + f for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); json.dump(d, sys.stdout, indent=2)' \
	  $(DESIGN) $(ECO_SRC) > $@

# The fix's own bench run, on the frozen RTL and on the patched RTL, each
# with the patched bench
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
             -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS)
ECO_TEST  := +test=forward_mask +period_ns=0.888
SEQ_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# The clock gate's model comes from the kit's Liberty function
$(OUT)/bench_cells.v: $(ECO_SRC)/design.json scripts/scan_shift.py
	python3 scripts/scan_shift.py --write-cells $@ --liberty $(SEQ_LIB)

$(OUT)/bench_frozen/bench: $(OUT)/bench_cells.v
	$(call run,bench_frozen_build,$(VERILATOR) --top-module scc_tb --Mdir $(@D) -o bench \
	  $(OUT)/bench_cells.v $(MODEL_FILES) $(RTL_FILES) $(addprefix $(ECO_SRC)/,$(BENCH_FILES)))

$(OUT)/bench_patched/bench: $(OUT)/bench_cells.v
	$(call run,bench_patched_build,$(VERILATOR) --top-module scc_tb --Mdir $(@D) -o bench \
	  $(OUT)/bench_cells.v $(MODEL_FILES) $(addprefix $(ECO_SRC)/,$(RTL_FILES) $(BENCH_FILES)))

# The run must fail on the frozen RTL with the bench's own verdict, since a
# crash there would prove nothing, and pass on the patched one
eco-bench: $(OUT)/bench_frozen/bench $(OUT)/bench_patched/bench
	-$(OUT)/bench_frozen/bench $(ECO_TEST) > $(OUT)/bench_frozen.log 2>&1
	-$(OUT)/bench_patched/bench $(ECO_TEST) > $(OUT)/bench_patched.log 2>&1
	@grep -m 3 "FAIL\|mismatch\| got " $(OUT)/bench_frozen.log || true
	@tail -n 2 $(OUT)/bench_patched.log
	@grep -q "^BENCH FAIL" $(OUT)/bench_frozen.log || { echo "forward_mask does not fail on the frozen RTL"; exit 1; }
	@grep -q "^BENCH PASS" $(OUT)/bench_patched.log || { echo "forward_mask fails on the patched RTL"; exit 1; }
	@echo "forward_mask fails on the frozen RTL and passes on the patched RTL"

# Patched RTL at SS, with the frozen synthesis script. Of the flow settings
# it reads the kit's and the synthesis section, as the base's synthesis does
$(STAMPS)/eco_synth: $(ECO_SRC)/design.json flow/synth.tcl flow/kit.tcl FORCE
	$(call stamp,$(ECO_SRC)/design.json $(addprefix $(ECO_SRC)/,$(RTL_FILES)) flow/synth.tcl flow/kit.tcl,Synthesis)

$(OUT)/eco_synth/1_synth.v: $(STAMPS)/eco_synth
	@mkdir -p $(@D)
	$(call run,eco_synth,FLOW_OUT=$(@D) RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" yosys -c flow/synth.tcl)

# Cone of the changed registers in the patched netlist
ECO_LEFS      = $(shell echo 'source flow/config.tcl; source flow/kit.tcl; puts [lrange [lef_files] 1 end]' | tclsh)
ECO_REGISTERS = $(shell echo 'source flow/config.tcl; puts [join $$eco_registers]' | tclsh)

$(OUT)/eco_cone.tcl: $(OUT)/eco_synth/1_synth.v eco/cone.py scripts/scan_shift.py flow/config.tcl
	python3 eco/cone.py $< --lef $(ECO_LEFS) --registers $(foreach register,$(ECO_REGISTERS),'$(register)') > $@

# The change on the base's routed database, then the final stage, GDS and
# views of the ECO folder
eco: eco-bench $(OUT)/eco_cone.tcl
	@if [ "$$(realpath -m $(OUT))" = "$$(realpath -m $(BASE))" ]; then echo "OUT must name the ECO's own folder, not BASE"; exit 1; fi
	@test -f $(BASE)/6_final.odb || { echo "no routed base database $(BASE)/6_final.odb"; exit 1; }
	$(MAKE) OUT=$(OUT) BASE=$(BASE) $(OUT)/6_eco.done
	$(MAKE) ECO_FOLDER=1 OUT=$(OUT) gds views

# The change and its final stage rerun when the base, the cone or the
# scripts change
$(STAMPS)/eco: $(BASE)/6_final.odb $(OUT)/eco_cone.tcl eco/eco.tcl flow/final.tcl flow/droute.tcl $(FUNC_SDC) flow/kit.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),Routing|Detailed routing|ECO)

$(OUT)/6_eco.done: $(STAMPS)/eco
	$(call run,5_eco,ECO_BASE=$(BASE) $(OPENROAD) eco/eco.tcl)
	$(call run,6_final,$(OPENROAD) flow/final.tcl)
	@touch $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# Routed database, GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF,
# the SDC of each mode and the pin order, for the base and for the ECO
ECO_OUT ?= build/eco
HANDOFF ?= build/handoff

# The kit has one set of extraction rules, so one SPEF serves every corner
define collect
	@rm -rf $(2)
	@mkdir -p $(2)
	ln -f $(1)/6_final.odb $(2)/scc.odb
	ln -f $(1)/6_final.gds $(2)/scc.gds
	ln -f $(1)/6_final.lef $(2)/scc.lef
	ln -f $(1)/6_final.v   $(2)/scc.v
	for corner in SS TT FF; do \
	  ln -f $(1)/6_final_$$corner.lib $(2)/scc_$$corner.lib || exit 1; \
	  ln -f $(1)/6_final.spef $(2)/scc_$$corner.spef || exit 1; \
	done
	ln -f $(1)/6_final_func.sdc  $(2)/scc_func.sdc
	ln -f $(1)/6_final_shift.sdc $(2)/scc_shift.sdc
	cp flow/pins/scc.pin_order flow/pins/make_pin_order.tcl $(2)/
endef

handoff:
	$(MAKE) OUT=$(BASE) final views
	$(MAKE) OUT=$(ECO_OUT) BASE=$(BASE) eco
	$(MAKE) BASE=$(BASE) ECO_OUT=$(ECO_OUT) collect

# Links the views of both built designs into the hand-off folder
collect:
	$(call collect,$(BASE),$(HANDOFF)/scc)
	$(call collect,$(ECO_OUT),$(HANDOFF)/scc_eco)

# ----------------------------------------------------------------------
# Other work
# ----------------------------------------------------------------------

model:
	$(MAKE) -C model

# Unit benches of the reference model and the L2 model
UNIT := $(OUT)/unit
unit:
	@rm -rf $(UNIT) && mkdir -p $(UNIT)
	@for bench in scc_reference:tb/scc_reference.sv:"REFERENCE PASS" scc_l2_memory:tb/scc_l2_memory.sv:"L2 MODEL PASS"; do \
	  name=$${bench%%:*}; rest=$${bench#*:}; model=$${rest%%:*}; verdict=$${rest#*:}; \
	  verilator --binary --timing -Wno-fatal --top-module $${name}_tb --Mdir $(UNIT)/$$name -o bench \
	    $$model tests/unit/$${name}_tb.sv > $(UNIT)/$$name.build.log 2>&1 || { tail -20 $(UNIT)/$$name.build.log; exit 1; }; \
	  $(UNIT)/$$name/bench > $(UNIT)/$$name.log 2>&1; \
	  grep -qx "$$verdict" $(UNIT)/$$name.log || { tail -20 $(UNIT)/$$name.log; echo "$$name: no $$verdict"; exit 1; }; \
	  echo "$$name: $$verdict"; \
	done

test:
	scripts/ci_test.sh

clean:
	rm -rf $(OUT)

FORCE:
