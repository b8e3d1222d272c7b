# HAND-OFF VIEWS
# make handoff gathers, for each level and revision, what an integrator needs under build/handoff/<level>/.
# A slice's GDS, LEF, Liberty, netlist and SS parasitics are its flow's own files. The rest comes from
# flow/handoff.tcl in the layout tool, one session a corner or mode, on the database after the ECO stage.
HANDOFF_DIR ?= build/handoff
HANDOFF_STAGE ?= eco
HANDOFF_SLICES ?= pou_slice pou_slice_eco
HANDOFF_TOPS ?= pou_top pou_top_eco
HANDOFF_MODES ?= func shift
HANDOFF_SLICE_pou_top := pou_slice
HANDOFF_SLICE_pou_top_eco := pou_slice_eco

# A revision takes the base level's scripts and constraints unless it has its own.
handoff_base = $(patsubst %_eco,%,$(1))
handoff_sdc = $(firstword $(wildcard constraints/$(1).sdc) constraints/$(call handoff_base,$(1)).sdc)
handoff_setup = $(firstword $(wildcard flow/$(1)/setup.tcl) flow/$(call handoff_base,$(1))/setup.tcl)

# handoff_session(level, corner): the session's environment; a top also loads its slice's views of the corner.
handoff_session = $(call layout_env,$(1),$(2)) SETUP_SCRIPT=$(call handoff_setup,$(1)) CORNER=$(2) \
                  INPUT_DB=build/$(1)/$(HANDOFF_STAGE)/$(1).odb SDC=build/$(1)/handoff/$(1)_view.sdc \
                  $(if $(HANDOFF_SLICE_$(1)),SLICE_LEF=build/$(HANDOFF_SLICE_$(1))/views/$(HANDOFF_SLICE_$(1)).lef \
                    SLICE_LIB=build/$(HANDOFF_SLICE_$(1))/views/$(HANDOFF_SLICE_$(1))_$(2).lib)

# handoff_run(level, log, outputs): runs flow/handoff.tcl with the session's environment and outputs.
define handoff_run
@mkdir -p $(HANDOFF_DIR)/$(1) build/$(1)/handoff
@$(3) $(LAYOUT) flow/handoff.tcl > build/$(1)/handoff/$(2).log 2>&1 || { tail -30 build/$(1)/handoff/$(2).log; exit 1; }
endef

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# EVERY LEVEL
# The timing views are written as the slice's are, from constraints without driving cells and derates,
# which the integrator applies. The mode's constraints are written whole.
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/handoff/$(1)_view.sdc: $(call handoff_sdc,$(1))
	@mkdir -p $$(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $$< > $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: \
  build/$(1)/$(HANDOFF_STAGE)/$(1).odb build/$(1)/handoff/$(1)_view.sdc $(call handoff_sdc,$(1))
	@echo "hand-off: $(1) $$* constraints"
	$$(call handoff_run,$(1),$$*,$$(call handoff_session,$(1),SS) SDC=$(call handoff_sdc,$(1)) SIGNOFF_MODE=$$* OUTPUT_SDC=$$@)
endef

# SLICES
# The views stage writes the SS parasitics with the abstract, the netlist and every corner's view.
define handoff_slice
$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef .v $(foreach corner,$(CORNERS),_$(corner).lib)): build/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp build/$(1)/views/$$(@F) $$@

$(HANDOFF_DIR)/$(1)/$(1)_SS.spef: build/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp build/$(1)/views/$(1).spef $$@

$(foreach corner,$(filter-out SS,$(CORNERS)),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1)_%.spef: \
  build/$(1)/$(HANDOFF_STAGE)/$(1).odb build/$(1)/handoff/$(1)_view.sdc
	@echo "hand-off: $(1) $$* parasitics"
	$$(call handoff_run,$(1),$$*,$$(call handoff_session,$(1),$$*) OUTPUT_SPEF=$$@)
endef

# TOPS
# The ECO stage writes the netlist. Each corner's session writes the view and the parasitics, and the
# SS session the abstract too.
define handoff_top
$(HANDOFF_DIR)/$(1)/$(1).v: build/$(1)/$(HANDOFF_STAGE)/$(1).odb
	@mkdir -p $$(@D)
	cp build/$(1)/$(HANDOFF_STAGE)/$(1).v $$@
endef

# handoff_top_corner(level, corner, abstract)
define handoff_top_corner
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(3) &: build/$(1)/$(HANDOFF_STAGE)/$(1).odb \
  build/$(1)/handoff/$(1)_view.sdc build/$(HANDOFF_SLICE_$(1))/views/$(HANDOFF_SLICE_$(1)).lef
	@echo "hand-off: $(1) $(2) view and parasitics"
	$$(call handoff_run,$(1),$(2),$$(call handoff_session,$(1),$(2)) OUTPUT_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib \
	  OUTPUT_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(if $(3),OUTPUT_LEF=$(3)))
endef

$(foreach level,$(HANDOFF_SLICES) $(HANDOFF_TOPS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_SLICES),$(eval $(call handoff_slice,$(level))))
$(foreach level,$(HANDOFF_TOPS),$(eval $(call handoff_top,$(level))))
$(foreach level,$(HANDOFF_TOPS),$(foreach corner,$(CORNERS), \
  $(eval $(call handoff_top_corner,$(level),$(corner),$(if $(filter SS,$(corner)),$(HANDOFF_DIR)/$(level)/$(level).lef)))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_SLICES) $(HANDOFF_TOPS))
