# TOP LEVEL
# The slices are black boxes in the top's synthesis and macros in its layout, by their LEF and,
# once it exists, their timing view of the corner in session.
BLACKBOXES_pou_top := pou_slice
CLOCKS_pou_top := clk_core clk_reg
TOP_SLICE_VIEWS ?= build/pou_slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/pou_slice.lef

build/pou_top/floorplan/pou_top.odb build/pou_top/place/pou_top.odb: export SLICE_LEF = $(TOP_SLICE_LEF)
build/pou_top/floorplan/pou_top.odb build/pou_top/place/pou_top.odb: export SLICE_LIB = $(TOP_SLICE_VIEWS)/pou_slice_SS.lib

# The slice's views are hashed, not made: the top takes whatever views stand.
build/pou_top/floorplan/slice_views.sha: FORCE
	$(call content_stamp,$@,$(wildcard $(TOP_SLICE_LEF) $(TOP_SLICE_VIEWS)/pou_slice_SS.lib),$(TOP_SLICE_LEF))

build/pou_top/floorplan/pou_top.odb: build/pou_top/floorplan/slice_views.sha

# The layout picture reads the slice's abstract beside the cells.
picture-pou_top: CELL_LEFS += $(TOP_SLICE_LEF)

# GLOBAL ROUTE
# A global route of the placed top judges the corridor; it leaves the placed database as it is.
.PHONY: groute-pou_top
groute-pou_top: export SLICE_LEF = $(TOP_SLICE_LEF)
groute-pou_top: export SLICE_LIB = $(TOP_SLICE_VIEWS)/pou_slice_SS.lib
groute-pou_top: build/pou_top/place/pou_top.odb
	@echo "global route: pou_top"
	@$(call layout_env,pou_top,SS) INPUT_DB=build/pou_top/place/pou_top.odb \
	$(LAYOUT) flow/pou_top/global_route.tcl > build/pou_top/place/global_route.log 2>&1 \
	  || { tail -30 build/pou_top/place/global_route.log; exit 1; }
	@grep -E "GRT-9010|GRT-0119|corridor cut" build/pou_top/place/global_route.log
