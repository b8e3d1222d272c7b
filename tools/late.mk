# LATE REVISION
# The late changes are metal-only layout scripts on the routed base databases. Each change is synthesized
# from its own patched copy of the RTL, a patch that carries its new and changed logic into the base netlist
# is derived from that netlist, and the level's late script maps it onto spare cells, routes, repairs by
# rewiring and streams.
# The retry-only sources lie in the second copy, which make eco-src-retry writes.
LATE_RETRY_FILES = $(subst build/eco/src/,build/eco/src_retry/,$(call design_files,$(1)_eco))

# late_synth(level, folder, sources, applied record): synthesis of a late copy, as for the base, but with the
# functions that the level's spare groups lack left out, so that every cell of a patch has spares. Plain
# and reset flops, clock gates and ties stay, since a patch takes its flops from spare scan flops and makes
# none of the others.
LATE_KEPT_FUNCTIONS := DFFHQN DFFASRHQN ICG TIELO TIEHI
$(foreach level,$(LEVELS),$(eval LATE_DONT_USE_$(level) := $(shell python3 scripts/spare_functions.py \
  flow/$(level)/place.tcl --lef $(CELL_LEFS) --keep $(LATE_KEPT_FUNCTIONS))))

define late_synth
build/$(1)_eco/$(2)/inputs.sha: $(4) FORCE
	$$(call content_stamp,$$@,$(4) $(3) tools/synth.tcl $$(SDC_$(1)),$$(PARAMETERS_$(1)) $$(BLACKBOXES_$(1)) $$(SYNTH_DONT_USE) $$(LATE_DONT_USE_$(1)) $$(call corner_libs,SS) $$(TOOL_VERSIONS))

build/$(1)_eco/$(2)/$(1).v: build/$(1)_eco/$(2)/inputs.sha
	@rm -rf build/$(1)_eco/$(2)/stages
	@echo "synthesis: $(1) late ($(2))"
	@SYNTH_TOP=$(1) THREADS=$$(THREADS) SYNTH_LIBS="$$(call corner_libs,SS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE) $$(LATE_DONT_USE_$(1))" \
	SYNTH_PARAMETERS="$$(PARAMETERS_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_RTL="$(3)" SYNTH_SDC=$$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=build/$(1)_eco/$(2)/stages SYNTH_REPORT=build/$(1)_eco/$(2)/$(1).usage SYNTH_NETLIST=$$@.tmp \
	$$(SYNTHESIS) tools/synth.tcl > build/$(1)_eco/$(2)/synth.log 2>&1 || { tail -30 build/$(1)_eco/$(2)/synth.log; exit 1; }
	@mv $$@.tmp $$@
	@python3 scripts/cell_count.py $$@ --lef $$(CELL_LEFS) | tee build/$(1)_eco/$(2)/$(1).cells
endef

# SYNTHESIS
# synth holds both changes, synth_retry the first alone. The top's sequencer takes only the retry.
$(eval $(call late_synth,pou_slice,synth,$(call design_files,pou_slice_eco),build/eco/applied.txt))
$(eval $(call late_synth,pou_slice,synth_retry,$(call LATE_RETRY_FILES,pou_slice),build/eco/applied_retry.txt))
$(eval $(call late_synth,pou_top,synth,$(call design_files,pou_top_eco),build/eco/applied.txt))

.PHONY: synth-late
synth-late: build/pou_slice_eco/synth/pou_slice.v build/pou_slice_eco/synth_retry/pou_slice.v build/pou_top_eco/synth/pou_top.v

# BASE DATABASES
# The base layouts are hashed, not made: the late scripts take the routed databases that stand, and a
# late target never starts the base flow.
build/pou_slice_eco/base.sha: FORCE
	$(call content_stamp,$@,build/pou_slice/eco/pou_slice.odb build/pou_slice/eco/pou_slice.v,)

build/pou_top_eco/base.sha: FORCE
	$(call content_stamp,$@,build/pou_top/eco/pou_top.odb build/pou_top/eco/pou_top.v,)

# PATCHES
# late_patch(level, change, routed netlist, synthesized netlist, extra Liberty, options): the change as odb
# commands, made again when the synthesized netlist's content changes. A change whose endpoints differ only
# on rare input patterns (a decode of one entry out of many) takes more random draws. The top's sequencer
# decode feeds both the joined set, which the retry changes, and the in-flight set, which it keeps, so the
# top's shared nets may be rewired on some of their loads.
define late_patch
build/$(1)_eco/patch/$(2).late.sha: $(4) FORCE
	$$(call content_stamp,$$@,$(4),)

build/$(1)_eco/patch/$(2).tcl: $(filter build/$(1)_eco/%,$(3)) build/$(1)_eco/patch/$(2).late.sha scripts/eco_patch.py
	@mkdir -p $$(@D)
	@echo "patch: $(1) $(2)"
	@python3 scripts/eco_patch.py --base $(3) --late $(4) --top $(1) --lib $$(call corner_libs,SS) $(5) \
	  --prefix late_$(2) $(6) --output $$@.tmp --report build/$(1)_eco/patch/$(2).txt > build/$(1)_eco/patch/$(2).log 2>&1 \
	  || { tail -20 build/$(1)_eco/patch/$(2).log; exit 1; }
	@mv $$@.tmp $$@
	@tail -1 build/$(1)_eco/patch/$(2).log
endef

$(eval $(call late_patch,pou_slice,retry,build/pou_slice/eco/pou_slice.v,build/pou_slice_eco/synth_retry/pou_slice.v,,--metal-only))
build/pou_slice_eco/patch/retry.tcl: build/pou_slice_eco/base.sha
$(eval $(call late_patch,pou_slice,watermark,build/pou_slice_eco/retry/pou_slice.v,build/pou_slice_eco/synth/pou_slice.v,,--words 512 --seconds 300 --gate u_barrier_table.free_row_valid \
  --metal-only --registers build/pou_slice_eco/retry/pou_slice.registers))
# The slice's pins are frozen, so the base view gives their directions.
$(eval $(call late_patch,pou_top,retry,build/pou_top/eco/pou_top.v,build/pou_top_eco/synth/pou_top.v,build/pou_slice/views/pou_slice_SS.lib,--words 2048 --seconds 600 --selective --metal-only))
build/pou_top_eco/patch/retry.tcl: build/pou_top_eco/base.sha

# The top's patch needs only the base top, so it can be made while the late slice is laid out.
.PHONY: patch-pou_top_eco
patch-pou_top_eco: build/pou_top_eco/patch/retry.tcl

# LAYOUT
# late_layout(level, change, input database, output folder): the change's script on a routed database.
LATE_THREADS ?= 4
define late_layout
build/$(1)_eco/$(4)/$(1).odb: $(filter build/$(1)_eco/%,$(3)) build/$(1)_eco/base.sha build/$(1)_eco/patch/$(2).tcl flow/$(1)/late_$(2).tcl scripts/eco_spare.tcl scripts/eco_spare_repair.tcl $$(SDC_$(1))
	@mkdir -p $$(@D) build/$(1)_eco/reports
	@echo "late $(2): $(1) on $$(LATE_THREADS) threads"
	@$$(call layout_env,$(1),SS) REPORT_DIR=build/$(1)_eco/reports THREADS=$$(LATE_THREADS) \
	FAST_LIB_FILES="$$(call corner_libs,$$(HOLD_CORNER))" FILL_CELLS="$$(FILL_CELLS)" \
	INPUT_DB=$(3) PATCH=build/$(1)_eco/patch/$(2).tcl OUTPUT_DB=$$@.tmp OUTPUT_DEF=build/$(1)_eco/$(4)/$(1).def \
	OUTPUT_NETLIST=build/$(1)_eco/$(4)/$(1).v OUTPUT_SPEF=build/$(1)_eco/$(4)/$(1).spef \
	laypnr -exit -no_splash -threads $$(LATE_THREADS) flow/$(1)/late_$(2).tcl > build/$(1)_eco/$(4)/late_$(2).log 2>&1 \
	  || { tail -30 build/$(1)_eco/$(4)/late_$(2).log; exit 1; }
	@mv $$@.tmp $$@

build/$(1)_eco/$(4)/$(1).def build/$(1)_eco/$(4)/$(1).v build/$(1)_eco/$(4)/$(1).spef build/$(1)_eco/$(4)/$(1).registers: build/$(1)_eco/$(4)/$(1).odb ;
endef

$(eval $(call late_layout,pou_slice,retry,build/pou_slice/eco/pou_slice.odb,retry))
$(eval $(call late_layout,pou_slice,watermark,build/pou_slice_eco/retry/pou_slice.odb,eco))
$(eval $(call late_layout,pou_top,retry,build/pou_top/eco/pou_top.odb,eco))

# The late top reads the late slice's abstract and timing views.
LATE_SLICE_VIEWS := build/pou_slice_eco/views
build/pou_top_eco/eco/pou_top.odb: export SLICE_LEF = $(LATE_SLICE_VIEWS)/pou_slice.lef
build/pou_top_eco/eco/pou_top.odb: export SLICE_LIB = $(LATE_SLICE_VIEWS)/pou_slice_SS.lib
build/pou_top_eco/eco/pou_top.odb: export SLICE_FAST_LIB = $(LATE_SLICE_VIEWS)/pou_slice_$(HOLD_CORNER).lib
build/pou_top_eco/eco/pou_top.odb: $(LATE_SLICE_VIEWS)/pou_slice.lef

# EQUIVALENCE
# late_eqcheck(level, proof, netlist, sources, synthesis folder, register lists): a routed late netlist against
# its patched RTL, as eqcheck_run does for the base, guided by the late synthesis of the same sources. The
# spare flops that the changes took are named as their registers in the proof's copy of the netlist.
define late_eqcheck
	@rm -rf build/$(1)_eco/equivalence/$(2) && mkdir -p build/$(1)_eco/equivalence/$(2)/in
	@echo "equivalence: $(1) late $(2) netlist against the patched RTL"
	@$(SYNTHESIS) ref --top $(1) $(foreach lib,$(call corner_libs,SS),--lib $(lib)) \
	  $(foreach parameter,$(PARAMETERS_$(1)),-G $(parameter)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  $(foreach port,$(SCAN_OUTPUTS_$(1)),--remove-port $(port)) -o build/$(1)_eco/equivalence/$(2)/in/ref.v \
	  --findings build/$(1)_eco/equivalence/$(2)/findings.txt $(4) \
	  > build/$(1)_eco/equivalence/$(2)/ref.log 2>&1 || { tail -20 build/$(1)_eco/equivalence/$(2)/ref.log; exit 1; }
	@python3 scripts/drop_outputs.py $(3) $(SCAN_OUTPUTS_$(1)) | python3 scripts/rename_registers.py - $(6) \
	  > build/$(1)_eco/equivalence/$(2)/in/net.v
	@cp -r build/$(1)_eco/$(5)/stages build/$(1)_eco/equivalence/$(2)/in/stages
	@printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call corner_libs,SS),'$(lib)'))]" \
	  "mode: replace" "golden_x: $(or $(EQ_GOLDEN_X_$(1)_eco),free)" "coarse_cells: true" "clock: [$(subst $(space),$(comma) ,$(strip $(CLOCKS_$(1))))]" \
	  $(if $(word 2,$(CLOCKS_$(1))),"control_rule: off") \
	  $(if $(SCAN_HELD_$(1)),"constants: {$(subst @, ,$(subst $(space),$(comma)@,$(strip $(foreach port,$(SCAN_HELD_$(1)),$(port):@0))))}") \
	  "hints: ['in/stages']" "budget_wall_s: $(EQ_WALL)" "report_json: report.json" \
	  > build/$(1)_eco/equivalence/$(2)/job.yaml
	@cd $$(realpath build/$(1)_eco/equivalence/$(2)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	@grep -i verdict build/$(1)_eco/equivalence/$(2)/eqcheck.log | tail -1
endef

build/pou_slice_eco/equivalence/retry.pass: build/pou_slice_eco/retry/pou_slice.v scripts/rename_registers.py
	$(call late_eqcheck,pou_slice,retry,$<,$(call LATE_RETRY_FILES,pou_slice),synth_retry,build/pou_slice_eco/retry/pou_slice.registers)
	@touch $@

build/pou_slice_eco/equivalence/route.pass: build/pou_slice_eco/eco/pou_slice.v scripts/rename_registers.py
	$(call late_eqcheck,pou_slice,route,$<,$(call design_files,pou_slice_eco),synth,build/pou_slice_eco/retry/pou_slice.registers build/pou_slice_eco/eco/pou_slice.registers)
	@touch $@

build/pou_top_eco/equivalence/route.pass: build/pou_top_eco/eco/pou_top.v scripts/rename_registers.py
	$(call late_eqcheck,pou_top,route,$<,$(call design_files,pou_top_eco),synth,build/pou_top_eco/eco/pou_top.registers)
	@touch $@

# STREAM
# As for the base: the DEF after the late change, with the platform's layer map and the cells' layouts.
# The late top merges the late slice's layout.
define late_stream
build/$(1)_eco/final/$(1).gds: build/$(1)_eco/eco/$(1).odb scripts/stream_gds.py $(2)
	@mkdir -p $$(@D)
	@echo "stream: $(1) late"
	@klayout -zz -r scripts/stream_gds.py -rd layer_map=$$(GDS_LAYER_MAP) -rd def_file=build/$(1)_eco/eco/$(1).def \
	  -rd lefs="$$(TECH_LEF) $$(CELL_LEFS) $(3)" -rd cell_layouts="$$(GDS_FILES) $(2)" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
	  -rd top=$(1) -rd output=$$@ > build/$(1)_eco/final/stream.log 2>&1 || { tail -30 build/$(1)_eco/final/stream.log; exit 1; }
endef

$(eval $(call late_stream,pou_slice,,))
$(eval $(call late_stream,pou_top,build/pou_slice_eco/final/pou_slice.gds,$(LATE_SLICE_VIEWS)/pou_slice.lef))

# VIEWS
# The late slice's abstract, a timing view a corner, netlist and parasitics, each corner in a session of its own.
build/pou_slice_eco/views/pou_slice.lef: build/pou_slice_eco/eco/pou_slice.odb flow/pou_slice/views.tcl
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(SDC_pou_slice) > build/pou_slice_eco/views/pou_slice_view.sdc
	@echo "views: pou_slice late $(CORNERS)"
	@$(foreach corner,$(CORNERS),\
	  $(call layout_env,pou_slice,$(corner)) REPORT_DIR=build/pou_slice_eco/reports THREADS=$(LATE_THREADS) \
	  SDC=build/pou_slice_eco/views/pou_slice_view.sdc CORNER=$(corner) INPUT_DB=build/pou_slice_eco/eco/pou_slice.odb \
	  OUTPUT_LIB=build/pou_slice_eco/views/pou_slice_$(corner).lib OUTPUT_LEF=$@ \
	  OUTPUT_NETLIST=build/pou_slice_eco/views/pou_slice.v OUTPUT_SPEF=build/pou_slice_eco/views/pou_slice.spef \
	  laypnr -exit -no_splash -threads $(LATE_THREADS) flow/pou_slice/views.tcl > build/pou_slice_eco/views/views_$(corner).log 2>&1 \
	  || { tail -30 build/pou_slice_eco/views/views_$(corner).log; exit 1; };)

build/pou_slice_eco/views/pou_slice_SS.lib build/pou_slice_eco/views/pou_slice_FF.lib build/pou_slice_eco/views/pou_slice_TT.lib: build/pou_slice_eco/views/pou_slice.lef ;

# TARGETS
.PHONY: gds-pou_slice_eco gds-pou_top_eco views-pou_slice_eco equivalence-route-pou_slice_eco equivalence-route-pou_top_eco equivalence-retry-pou_slice_eco
gds-pou_slice_eco: build/pou_slice_eco/final/pou_slice.gds
gds-pou_top_eco: build/pou_top_eco/final/pou_top.gds
views-pou_slice_eco: build/pou_slice_eco/views/pou_slice.lef
equivalence-route-pou_slice_eco: build/pou_slice_eco/equivalence/route.pass
equivalence-route-pou_top_eco: build/pou_top_eco/equivalence/route.pass
equivalence-retry-pou_slice_eco: build/pou_slice_eco/equivalence/retry.pass
