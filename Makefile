LEVELS := pou_slice pou_top
PARAMETERS_pou_slice := OPEN_BARRIERS=24

include mk/kit.mk
include $(wildcard tools/*.mk)
include $(filter-out mk/kit.mk,$(wildcard mk/*.mk))

# STAGES
.PHONY: synth-% floorplan-% place-% views-% eqcheck-% early-%
.SECONDEXPANSION:
synth-%: build/$$*/synth/$$*.v ;
floorplan-%: build/$$*/floorplan/$$*.odb ;
place-%: build/$$*/place/$$*.odb ;
views-%: build/$$*/views/$$*.lef ;
eqcheck-%: build/$$*/eqcheck/synth.pass ;
early-%: build/$$*/place/$$*.odb
	signoff run signoff/$*.toml --early build/$*/place/$*.def
