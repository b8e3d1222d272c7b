LEVELS := pou_slice pou_top
PARAMETERS_pou_slice := OPEN_BARRIERS=24
ROUTED_NETLIST_pou_top := build/pou_top/eco/pou_top.v
$(foreach level,$(LEVELS),$(eval PLACED_DEF_$(level) := build/$(level)/place/$(level).def))

include mk/kit.mk
include $(wildcard tools/*.mk)
include $(filter-out mk/kit.mk,$(wildcard mk/*.mk))

# STAGES
.SECONDEXPANSION:
synth-%: build/$$*/synth/$$*.v ;
floorplan-%: build/$$*/floorplan/$$*.odb ;
place-%: build/$$*/place/$$*.odb ;
views-%: build/$$*/views/$$*.lef ;
equivalence-%: build/$$*/equivalence/synth.pass ;
equivalence-place-%: build/$$*/equivalence/place.pass ;
picture-%: build/$$*/place/$$*.odb
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" INPUT_DEF=build/$*/place/$*.def \
	OUTPUT_PNG=build/$*/place/$*.png openroad -gui -no_splash scripts/layout_picture.tcl > build/$*/place/picture.log 2>&1
	@test -s build/$*/place/$*.png
picture-spares-%: build/$$*/eco/$$*.odb
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" INPUT_DEF=build/$*/eco/$*.def RESOLUTION=$(if $(filter pou_top,$*),0.15,0.05) \
	OUTPUT_PNG=build/$*/eco/$*_spares.png openroad -gui -no_splash scripts/spare_picture.tcl > build/$*/eco/spares_picture.log 2>&1
	@test -s build/$*/eco/$*_spares.png
picture-spares-pou_top: private CELL_LEFS += $(TOP_SLICE_LEF)
