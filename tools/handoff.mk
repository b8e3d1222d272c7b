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

# A revision folder holds its level's files under the level's own name, and takes the base level's scripts
# and constraints unless it has its own.
handoff_cell = $(patsubst %_eco,%,$(1))
handoff_sdc = $(firstword $(wildcard constraints/$(1).sdc) constraints/$(call handoff_cell,$(1)).sdc)
handoff_setup = $(firstword $(wildcard flow/$(1)/setup.tcl) flow/$(call handoff_cell,$(1))/setup.tcl)
handoff_db = build/$(1)/$(HANDOFF_STAGE)/$(call handoff_cell,$(1)).odb
handoff_slice_lef = build/$(HANDOFF_SLICE_$(1))/views/pou_slice.lef

# handoff_session(revision, corner): the session's environment; a top also loads its slice's views of the corner.
handoff_session = $(call layout_env,$(call handoff_cell,$(1)),$(2)) SETUP_SCRIPT=$(call handoff_setup,$(1)) CORNER=$(2) \
                  INPUT_DB=$(call handoff_db,$(1)) SDC=build/$(1)/handoff/$(call handoff_cell,$(1))_view.sdc \
                  REPORT_DIR=build/$(1)/handoff \
                  $(if $(HANDOFF_SLICE_$(1)),SLICE_LEF=$(call handoff_slice_lef,$(1)) \
                    SLICE_LIB=build/$(HANDOFF_SLICE_$(1))/views/pou_slice_$(2).lib)

# handoff_run(revision, log, outputs): runs flow/handoff.tcl with the session's environment and outputs.
define handoff_run
@mkdir -p $(HANDOFF_DIR)/$(1) build/$(1)/handoff
@$(3) $(LAYOUT) flow/handoff.tcl > build/$(1)/handoff/$(2).log 2>&1 || { tail -30 build/$(1)/handoff/$(2).log; exit 1; }
endef

# handoff_file(revision, suffix): a view of the revision, named after its level.
handoff_file = $(HANDOFF_DIR)/$(1)/$(call handoff_cell,$(1))$(2)
handoff_files = $(foreach suffix,.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(call handoff_file,$(1),$(suffix)))

# EVERY LEVEL
# The timing views are written as the slice's are, from constraints without driving cells and derates,
# which the integrator applies. The mode's constraints are written whole.
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1))

$(call handoff_file,$(1),.gds): build/$(1)/final/$(call handoff_cell,$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/handoff/$(call handoff_cell,$(1))_view.sdc: $(call handoff_sdc,$(1))
	@mkdir -p $$(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $$< > $$@

$(foreach mode,$(HANDOFF_MODES),$(call handoff_file,$(1),_$(mode).sdc)): $(call handoff_file,$(1),_%.sdc): \
  $(call handoff_db,$(1)) build/$(1)/handoff/$(call handoff_cell,$(1))_view.sdc $(call handoff_sdc,$(1))
	@echo "hand-off: $(1) $$* constraints"
	$$(call handoff_run,$(1),$$*,$$(call handoff_session,$(1),SS) SDC=$(call handoff_sdc,$(1)) SIGNOFF_MODE=$$* OUTPUT_SDC=$$@)
endef

# SLICES
# The views stage writes the SS parasitics with the abstract, the netlist and every corner's view.
define handoff_slice
$(foreach suffix,.lef .v $(foreach corner,$(CORNERS),_$(corner).lib),$(call handoff_file,$(1),$(suffix))): build/$(1)/views/pou_slice.lef
	@mkdir -p $$(@D)
	cp build/$(1)/views/$$(@F) $$@

$(call handoff_file,$(1),_SS.spef): build/$(1)/views/pou_slice.lef
	@mkdir -p $$(@D)
	cp build/$(1)/views/pou_slice.spef $$@

$(foreach corner,$(filter-out SS,$(CORNERS)),$(call handoff_file,$(1),_$(corner).spef)): $(call handoff_file,$(1),_%.spef): \
  $(call handoff_db,$(1)) build/$(1)/handoff/pou_slice_view.sdc
	@echo "hand-off: $(1) $$* parasitics"
	$$(call handoff_run,$(1),$$*,$$(call handoff_session,$(1),$$*) OUTPUT_SPEF=$$@)
endef

# TOPS
# The ECO stage writes the netlist. Each corner's session writes the view and the parasitics, and the
# SS session the abstract too. A session of each corner and mode writes the mode's constraints as the top
# resolves them at that corner, since the port budgets' reference register is picked at each corner alone,
# as sign-off picks it. Flat timing reads these. The files without a corner stay the SS session's.
handoff_corner_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(call handoff_file,$(1),_$(mode)_$(corner).sdc)))

define handoff_top
$(call handoff_file,$(1),.v): $(call handoff_db,$(1))
	@mkdir -p $$(@D)
	cp build/$(1)/$(HANDOFF_STAGE)/pou_top.v $$@

handoff-$(1): $(call handoff_corner_sdcs,$(1))
endef

# handoff_top_corner(revision, corner, abstract)
define handoff_top_corner
$(call handoff_file,$(1),_$(2).lib) $(call handoff_file,$(1),_$(2).spef) $(3) &: $(call handoff_db,$(1)) \
  build/$(1)/handoff/pou_top_view.sdc $(call handoff_slice_lef,$(1))
	@echo "hand-off: $(1) $(2) view and parasitics"
	$$(call handoff_run,$(1),$(2),$$(call handoff_session,$(1),$(2)) OUTPUT_LIB=$(call handoff_file,$(1),_$(2).lib) \
	  OUTPUT_SPEF=$(call handoff_file,$(1),_$(2).spef) $(if $(3),OUTPUT_LEF=$(3)))

$(foreach mode,$(HANDOFF_MODES),$(call handoff_file,$(1),_$(mode)_$(2).sdc)): $(call handoff_file,$(1),_%_$(2).sdc): \
  $(call handoff_db,$(1)) $(call handoff_sdc,$(1)) $(call handoff_slice_lef,$(1))
	@echo "hand-off: $(1) $$* constraints at $(2)"
	$$(call handoff_run,$(1),$$*_$(2),$$(call handoff_session,$(1),$(2)) SDC=$(call handoff_sdc,$(1)) SIGNOFF_MODE=$$* OUTPUT_SDC=$$@)
endef

$(foreach level,$(HANDOFF_SLICES) $(HANDOFF_TOPS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_SLICES),$(eval $(call handoff_slice,$(level))))
$(foreach level,$(HANDOFF_TOPS),$(eval $(call handoff_top,$(level))))
$(foreach level,$(HANDOFF_TOPS),$(foreach corner,$(CORNERS), \
  $(eval $(call handoff_top_corner,$(level),$(corner),$(if $(filter SS,$(corner)),$(call handoff_file,$(level),.lef))))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_SLICES) $(HANDOFF_TOPS))
