# TOOLS
SYNTHESIS := gatesyn
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
ROUTE_LAYOUT = laypnr -exit -no_splash -threads $(ROUTE_THREADS)
EQUIVALENCE := eqcheck
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr -version 2>/dev/null | tail -1; eqcheck --version 2>/dev/null | head -1)

# LEVEL SETTINGS
# LEVELS               levels, each also its top module (pou_slice, pou_top), each with the rules below
# THREADS              threads of every tool run
# ROUTE_THREADS        threads of the detailed route (8 at most)
# HOLD_CORNER          corner that stages from the clock tree on time beside SS
# FILL_CELLS           filler masters laid after detailed routing
# GDS_FILES            cell layouts merged into the stream; GDS_ALLOW_EMPTY names cells that have none
# RTL_<level>          sources, by default the files of designs/<level>.json
# PARAMETERS_<level>   top-module parameters as NAME=VALUE
# BLACKBOXES_<level>   modules kept as boxes, such as a hardened level below
# SDC_<level>          constraints, by default constraints/<level>.sdc
# flow/<level>/*.tcl   one layout script a stage (floorplan, place, cts, groute, route, eco, views), each sourcing setup.tcl
# CLOCKS_<level>       clock inputs, by default clk_core
# SCAN_HELD_<level>    inputs held at 0 in proofs of scanned netlists, by default scan_en
# SCAN_OUTPUTS_<level> outputs that the scan chains rewire, left out of those proofs, by default scan_out
# ROUTED_NETLIST_<level> routed netlist without fillers, by default the views stage's
# SIGNAL_LAYERS_<level>, CLOCK_LAYERS_<level>  routing layers of the congestion map, by default M2-M6 and M4-M6
# EQ_WALL              seconds that one equivalence proof may take
THREADS ?= 4
ROUTE_THREADS ?= 8
HOLD_CORNER ?= FF
FILL_CELLS ?= $(foreach vt,$(VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
GDS_FILES ?= $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram.*
GDS_LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
EQ_WALL ?= 1800
# EQ_GOLDEN_X_<level> is dont_care where the RTL reads past the end of an array (SV-276) and the proof must
# let that x take any value; the default is free.
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# LAYOUT SESSION
# layout_env(level, corner): what every stage script reads from its environment.
layout_env = LEVEL=$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
             CELL_LEFS="$(CELL_LEFS)" LIB_FILES="$(call corner_libs,$(2))" DONT_USE="$(DONT_USE)" \
             SDC=$(SDC_$(1)) REPORT_DIR=build/$(1)/reports
# layout_inputs(level, stage): the stage script, every Tcl file that it sources by a plain path, the SDC, and
# the views of hardened blocks that the level's stages read (LAYOUT_VIEWS_<level>).
tcl_sources = $(1) $(foreach file,$(shell sed -n 's/^ *source \([^ $$]*\.tcl\).*/\1/p' $(1)),$(call tcl_sources,$(file)))
layout_inputs = $(sort $(call tcl_sources,flow/$(1)/$(2).tcl)) $(SDC_$(1)) $(LAYOUT_VIEWS_$(1))

# eqcheck_run(level, stage, netlist, held inputs, removed outputs): a proof of the stage's netlist against
# the RTL, guided by the synthesis stages. It runs in the real build folder with its inputs one folder below,
# as the checker requires. Outputs that the flow rewires (scan) leave both sides, and held inputs stay at 0.
define eqcheck_run
	@rm -rf build/$(1)/equivalence/$(2) && mkdir -p build/$(1)/equivalence/$(2)/in
	@echo "equivalence: $(1) $(2) netlist against the RTL"
	@$(SYNTHESIS) ref --top $(1) $(foreach lib,$(call corner_libs,SS),--lib $(lib)) \
	  $(foreach parameter,$(PARAMETERS_$(1)),-G $(parameter)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  $(foreach port,$(5),--remove-port $(port)) -o build/$(1)/equivalence/$(2)/in/ref.v \
	  --findings build/$(1)/equivalence/$(2)/findings.txt $(RTL_$(1)) \
	  > build/$(1)/equivalence/$(2)/ref.log 2>&1 || { tail -20 build/$(1)/equivalence/$(2)/ref.log; exit 1; }
	@python3 scripts/drop_outputs.py $(3) $(5) > build/$(1)/equivalence/$(2)/in/net.v
	@cp -r build/$(1)/synth/stages build/$(1)/equivalence/$(2)/in/stages
	@printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call corner_libs,SS),'$(lib)'))]" \
	  "mode: replace" "golden_x: $(or $(EQ_GOLDEN_X_$(1)),free)" "coarse_cells: true" "clock: [$(subst $(space),$(comma) ,$(strip $(CLOCKS_$(1))))]" \
	  $(if $(word 2,$(CLOCKS_$(1))),"control_rule: off") \
	  $(if $(4),"constants: {$(subst @, ,$(subst $(space),$(comma)@,$(strip $(foreach port,$(4),$(port):@0))))}") \
	  "hints: ['in/stages']" "budget_wall_s: $(EQ_WALL)" "report_json: report.json" \
	  > build/$(1)/equivalence/$(2)/job.yaml
	@cd $$(realpath build/$(1)/equivalence/$(2)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	@grep -i verdict build/$(1)/equivalence/$(2)/eqcheck.log | tail -1
endef
comma := ,
space := $(subst ,, )

define level_rules
RTL_$(1) ?= $$(call design_files,$(1))
SDC_$(1) ?= constraints/$(1).sdc
CLOCKS_$(1) ?= clk_core
SCAN_HELD_$(1) ?= scan_en
SCAN_OUTPUTS_$(1) ?= scan_out
SIGNAL_LAYERS_$(1) ?= M2-M6
CLOCK_LAYERS_$(1) ?= M4-M6

# SYNTHESIS
build/$(1)/synth/inputs.sha: FORCE
	$$(call content_stamp,$$@,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl designs/$(1).json,$$(PARAMETERS_$(1)) $$(BLACKBOXES_$(1)) $$(SYNTH_DONT_USE) $$(call corner_libs,SS) $$(TOOL_VERSIONS))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha
	@rm -rf build/$(1)/synth/stages
	@echo "synthesis: $(1) $$(PARAMETERS_$(1))"
	@SYNTH_TOP=$(1) THREADS=$$(THREADS) SYNTH_LIBS="$$(call corner_libs,SS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="$$(PARAMETERS_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_RTL="$$(RTL_$(1))" SYNTH_SDC=$$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=build/$(1)/synth/stages SYNTH_REPORT=build/$(1)/synth/$(1).usage SYNTH_NETLIST=$$@.tmp \
	$$(SYNTHESIS) tools/synth.tcl > build/$(1)/synth/synth.log 2>&1 || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	@mv $$@.tmp $$@
	@python3 scripts/cell_count.py $$@ --lef $$(CELL_LEFS) | tee build/$(1)/synth/$(1).cells

# SIZE SWEEP
# sweep-<level> PARAMETER=name VALUES="..." synthesizes once for each value, two runs at a time.
build/$(1)/sweep/%/$(1).v: $$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl
	@mkdir -p $$(@D) && rm -rf $$(@D)/stages
	@echo "synthesis: $(1) $$(PARAMETER)=$$*"
	@SYNTH_TOP=$(1) THREADS=$$(THREADS) SYNTH_LIBS="$$(call corner_libs,SS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="$$(filter-out $$(PARAMETER)=%,$$(PARAMETERS_$(1))) $$(PARAMETER)=$$*" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	SYNTH_RTL="$$(RTL_$(1))" SYNTH_SDC=$$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$$(@D)/stages \
	SYNTH_REPORT=$$(@D)/$(1).usage SYNTH_NETLIST=$$@ \
	$$(SYNTHESIS) tools/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@python3 scripts/cell_count.py $$@ --lef $$(CELL_LEFS) > $$(@D)/$(1).cells

sweep-$(1):
	@$$(MAKE) --no-print-directory -j2 $$(foreach value,$$(VALUES),build/$(1)/sweep/$$(value)/$(1).v)
	@$$(foreach value,$$(VALUES),echo "$$(PARAMETER)=$$(value) $$$$(tr '\n' ' ' < build/$(1)/sweep/$$(value)/$(1).cells)";)

# FLOORPLAN
build/$(1)/floorplan/inputs.sha: build/$(1)/synth/$(1).v FORCE
	$$(call content_stamp,$$@,build/$(1)/synth/$(1).v $$(call layout_inputs,$(1),floorplan),$$(CELL_LEFS) $$(call corner_libs,SS) $$(DONT_USE) $$(TOOL_VERSIONS))

build/$(1)/floorplan/$(1).odb: build/$(1)/floorplan/inputs.sha
	@mkdir -p build/$(1)/reports
	@echo "floorplan: $(1)"
	@$$(call layout_env,$(1),SS) NETLIST=build/$(1)/synth/$(1).v OUTPUT_DB=$$@ \
	$$(LAYOUT) flow/$(1)/floorplan.tcl > build/$(1)/floorplan/floorplan.log 2>&1 || { tail -30 build/$(1)/floorplan/floorplan.log; exit 1; }

# PLACEMENT
build/$(1)/place/inputs.sha: build/$(1)/floorplan/$(1).odb FORCE
	$$(call content_stamp,$$@,build/$(1)/floorplan/$(1).odb $$(call layout_inputs,$(1),place),$$(CELL_LEFS) $$(call corner_libs,SS) $$(DONT_USE) $$(TOOL_VERSIONS))

build/$(1)/place/$(1).odb: build/$(1)/place/inputs.sha
	@mkdir -p build/$(1)/reports
	@echo "placement: $(1)"
	@$$(call layout_env,$(1),SS) INPUT_DB=build/$(1)/floorplan/$(1).odb OUTPUT_DB=$$@ \
	OUTPUT_DEF=build/$(1)/place/$(1).def OUTPUT_NETLIST=build/$(1)/place/$(1).v \
	$$(LAYOUT) flow/$(1)/place.tcl > build/$(1)/place/place.log 2>&1 || { tail -30 build/$(1)/place/place.log; exit 1; }

# CLOCK TREE
# Stages from the clock tree on load the slow and the hold corner together.
build/$(1)/cts/inputs.sha: build/$(1)/place/$(1).odb FORCE
	$$(call content_stamp,$$@,build/$(1)/place/$(1).odb $$(call layout_inputs,$(1),cts),$$(CELL_LEFS) $$(call corner_libs,SS) $$(call corner_libs,$$(HOLD_CORNER)) $$(DONT_USE) $$(TOOL_VERSIONS))

build/$(1)/cts/$(1).odb: build/$(1)/cts/inputs.sha
	@mkdir -p build/$(1)/reports
	@echo "clock tree: $(1)"
	@$$(call layout_env,$(1),SS) FAST_LIB_FILES="$$(call corner_libs,$$(HOLD_CORNER))" \
	INPUT_DB=build/$(1)/place/$(1).odb OUTPUT_DB=$$@ \
	$$(LAYOUT) flow/$(1)/cts.tcl > build/$(1)/cts/cts.log 2>&1 || { tail -30 build/$(1)/cts/cts.log; exit 1; }

# GLOBAL ROUTE
build/$(1)/groute/inputs.sha: build/$(1)/cts/$(1).odb FORCE
	$$(call content_stamp,$$@,build/$(1)/cts/$(1).odb $$(call layout_inputs,$(1),groute),$$(CELL_LEFS) $$(call corner_libs,SS) $$(call corner_libs,$$(HOLD_CORNER)) $$(DONT_USE) $$(TOOL_VERSIONS))

build/$(1)/groute/$(1).odb: build/$(1)/groute/inputs.sha
	@mkdir -p build/$(1)/reports
	@echo "global route: $(1)"
	@$$(call layout_env,$(1),SS) FAST_LIB_FILES="$$(call corner_libs,$$(HOLD_CORNER))" \
	INPUT_DB=build/$(1)/cts/$(1).odb OUTPUT_DB=$$@ \
	$$(LAYOUT) flow/$(1)/groute.tcl > build/$(1)/groute/groute.log 2>&1 || { tail -30 build/$(1)/groute/groute.log; exit 1; }

# DETAILED ROUTE
build/$(1)/route/inputs.sha: build/$(1)/groute/$(1).odb FORCE
	$$(call content_stamp,$$@,build/$(1)/groute/$(1).odb $$(call layout_inputs,$(1),route),$$(CELL_LEFS) $$(call corner_libs,SS) $$(call corner_libs,$$(HOLD_CORNER)) $$(DONT_USE) $$(FILL_CELLS) $$(ROUTE_THREADS) $$(TOOL_VERSIONS))

build/$(1)/route/$(1).odb: build/$(1)/route/inputs.sha
	@mkdir -p build/$(1)/reports
	@echo "detailed route: $(1) on $$(ROUTE_THREADS) threads"
	@$$(call layout_env,$(1),SS) THREADS=$$(ROUTE_THREADS) FAST_LIB_FILES="$$(call corner_libs,$$(HOLD_CORNER))" FILL_CELLS="$$(FILL_CELLS)" \
	INPUT_DB=build/$(1)/groute/$(1).odb OUTPUT_DB=$$@ OUTPUT_DEF=build/$(1)/route/$(1).def \
	OUTPUT_NETLIST=build/$(1)/route/$(1).v OUTPUT_SPEF=build/$(1)/route/$(1).spef \
	$$(ROUTE_LAYOUT) flow/$(1)/route.tcl > build/$(1)/route/route.log 2>&1 || { tail -30 build/$(1)/route/route.log; exit 1; }

build/$(1)/route/$(1).def: build/$(1)/route/$(1).odb ;

# ECO
# The last violations are repaired on the routed database, and each round is routed again. The repair
# itself is the router's own command, in a hook.
ECO_REPAIR := tools/eco_repair.tcl
build/$(1)/eco/inputs.sha: build/$(1)/route/$(1).odb FORCE
	$$(call content_stamp,$$@,build/$(1)/route/$(1).odb $$(call layout_inputs,$(1),eco) $$(ECO_REPAIR),$$(CELL_LEFS) $$(call corner_libs,SS) $$(call corner_libs,$$(HOLD_CORNER)) $$(DONT_USE) $$(FILL_CELLS) $$(ROUTE_THREADS) $$(TOOL_VERSIONS))

build/$(1)/eco/$(1).odb: build/$(1)/eco/inputs.sha
	@mkdir -p build/$(1)/reports
	@echo "eco: $(1) on $$(ROUTE_THREADS) threads"
	@$$(call layout_env,$(1),SS) THREADS=$$(ROUTE_THREADS) FAST_LIB_FILES="$$(call corner_libs,$$(HOLD_CORNER))" FILL_CELLS="$$(FILL_CELLS)" \
	INPUT_DB=build/$(1)/route/$(1).odb OUTPUT_DB=$$@ OUTPUT_DEF=build/$(1)/eco/$(1).def ECO_REPAIR=$$(ECO_REPAIR) \
	OUTPUT_NETLIST=build/$(1)/eco/$(1).v OUTPUT_SPEF=build/$(1)/eco/$(1).spef \
	$$(ROUTE_LAYOUT) flow/$(1)/eco.tcl > build/$(1)/eco/eco.log 2>&1 || { tail -30 build/$(1)/eco/eco.log; exit 1; }

build/$(1)/eco/$(1).def build/$(1)/eco/$(1).v build/$(1)/eco/$(1).spef: build/$(1)/eco/$(1).odb ;

# STREAM
# The DEF after the ECO is streamed with the platform's layer map and the cells' own layouts.
build/$(1)/final/inputs.sha: build/$(1)/eco/$(1).odb FORCE
	$$(call content_stamp,$$@,build/$(1)/eco/$(1).def scripts/stream_gds.py $$(GDS_LAYER_MAP) $$(filter build/%,$$(GDS_FILES)),$$(TECH_LEF) $$(CELL_LEFS) $$(GDS_FILES) $$(GDS_ALLOW_EMPTY))

build/$(1)/final/$(1).gds: build/$(1)/final/inputs.sha
	@echo "stream: $(1)"
	@klayout -zz -r scripts/stream_gds.py -rd layer_map=$$(GDS_LAYER_MAP) -rd def_file=build/$(1)/eco/$(1).def \
	  -rd lefs="$$(TECH_LEF) $$(CELL_LEFS)" -rd cell_layouts="$$(GDS_FILES)" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
	  -rd top=$(1) -rd output=$$@ > build/$(1)/final/stream.log 2>&1 || { tail -30 build/$(1)/final/stream.log; exit 1; }

# VIEWS
# Each corner's timing view is written in a session of its own from the database after the ECO, with constraints
# that hold neither the driving cells, which the top supplies, nor the derates, which the top applies.
# The SS session also writes the netlist and the extracted parasitics.
build/$(1)/views/inputs.sha: build/$(1)/eco/$(1).odb FORCE
	$$(call content_stamp,$$@,build/$(1)/eco/$(1).odb $$(call layout_inputs,$(1),views),$$(CELL_LEFS) $$(foreach corner,$$(CORNERS),$$(call corner_libs,$$(corner))) $$(TOOL_VERSIONS))

build/$(1)/views/$(1).lef: build/$(1)/views/inputs.sha
	@grep -v -e '^set_driving_cell' -e '^set_timing_derate' $$(SDC_$(1)) > build/$(1)/views/$(1)_view.sdc
	@echo "views: $(1) $$(CORNERS)"
	@$$(foreach corner,$$(CORNERS),\
	  $$(call layout_env,$(1),$$(corner)) SDC=build/$(1)/views/$(1)_view.sdc CORNER=$$(corner) \
	  INPUT_DB=build/$(1)/eco/$(1).odb OUTPUT_LIB=build/$(1)/views/$(1)_$$(corner).lib OUTPUT_LEF=$$@ \
	  OUTPUT_NETLIST=build/$(1)/views/$(1).v OUTPUT_SPEF=build/$(1)/views/$(1).spef \
	  $$(LAYOUT) flow/$(1)/views.tcl > build/$(1)/views/views_$$(corner).log 2>&1 || { tail -30 build/$(1)/views/views_$$(corner).log; exit 1; };)

# STAGE TARGETS
.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) gds-$(1) picture-route-$(1) picture-congestion-$(1)
cts-$(1): build/$(1)/cts/$(1).odb
groute-$(1): build/$(1)/groute/$(1).odb
route-$(1): build/$(1)/route/$(1).odb
eco-$(1): build/$(1)/eco/$(1).odb
gds-$(1): build/$(1)/final/$(1).gds

# The routed picture shows the signal wires over the cells.
picture-route-$(1): build/$(1)/eco/$(1).odb
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$$(TECH_LEF) CELL_LEFS="$$(CELL_LEFS)" INPUT_DEF=build/$(1)/eco/$(1).def \
	OUTPUT_PNG=build/$(1)/route/$(1).png openroad -gui -no_splash scripts/routed_picture.tcl > build/$(1)/route/picture.log 2>&1
	@test -s build/$(1)/route/$(1).png

# The congestion map is drawn from a fresh global route of the routed DEF's placement.
picture-congestion-$(1): build/$(1)/eco/$(1).odb
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$$(TECH_LEF) CELL_LEFS="$$(CELL_LEFS)" INPUT_DEF=build/$(1)/eco/$(1).def \
	SIGNAL_LAYERS=$$(SIGNAL_LAYERS_$(1)) CLOCK_LAYERS=$$(CLOCK_LAYERS_$(1)) LAYER_ADJUSTMENT=0.25 OUTPUT_PNG=build/$(1)/route/$(1)_congestion.png \
	openroad -gui -no_splash scripts/congestion_picture.tcl > build/$(1)/route/congestion.log 2>&1
	@test -s build/$(1)/route/$(1)_congestion.png

# EQUIVALENCE
build/$(1)/equivalence/synth.pass: build/$(1)/synth/$(1).v
	$$(call eqcheck_run,$(1),synth,build/$(1)/synth/$(1).v,,)
	@touch $$@

build/$(1)/equivalence/place.pass: build/$(1)/place/$(1).odb
	$$(call eqcheck_run,$(1),place,build/$(1)/place/$(1).v,$$(SCAN_HELD_$(1)),$$(SCAN_OUTPUTS_$(1)))
	@touch $$@

# The routed netlist is written without fillers, by the views stage unless the level names another.
ROUTED_NETLIST_$(1) ?= build/$(1)/views/$(1).v
build/$(1)/views/$(1).v: build/$(1)/views/$(1).lef ;
build/$(1)/equivalence/route.pass: $$(ROUTED_NETLIST_$(1))
	$$(call eqcheck_run,$(1),route,$$(ROUTED_NETLIST_$(1)),$$(SCAN_HELD_$(1)),$$(SCAN_OUTPUTS_$(1)))
	@touch $$@

.PHONY: equivalence-route-$(1)
equivalence-route-$(1): build/$(1)/equivalence/route.pass
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
