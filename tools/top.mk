# TOP LEVEL
# The slices are black boxes in the top's synthesis and macros in its layout, by their LEF and,
# once it exists, their timing view of the corner in session.
BLACKBOXES_pou_top := pou_slice
CLOCKS_pou_top := clk_core clk_reg
# The centre queues' pointers wrap at 6. At the values 6 and 7, which no reset reaches, a head read passes
# the end of the 6-entry array: the RTL gives x there and synthesis any value (SV-276), so the proof lets
# an x of the RTL take any value that serves.
EQ_GOLDEN_X_pou_top := dont_care
EQ_GOLDEN_X_pou_top_eco := dont_care
TOP_SLICE_VIEWS ?= build/pou_slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/pou_slice.lef

TOP_LAYOUT_STAGES := floorplan place cts groute route eco
$(foreach stage,$(TOP_LAYOUT_STAGES),$(eval build/pou_top/$(stage)/pou_top.odb: export SLICE_LEF = $(TOP_SLICE_LEF)))
$(foreach stage,$(TOP_LAYOUT_STAGES),$(eval build/pou_top/$(stage)/pou_top.odb: export SLICE_LIB = $(TOP_SLICE_VIEWS)/pou_slice_SS.lib))
$(foreach stage,$(TOP_LAYOUT_STAGES),$(eval build/pou_top/$(stage)/pou_top.odb: export SLICE_FAST_LIB = $(TOP_SLICE_VIEWS)/pou_slice_$(HOLD_CORNER).lib))

# Every layout stage of the top times against the slice's views, so each stage's stamp hashes them.
LAYOUT_VIEWS_pou_top = $(wildcard $(TOP_SLICE_LEF) $(TOP_SLICE_VIEWS)/pou_slice_SS.lib $(TOP_SLICE_VIEWS)/pou_slice_$(HOLD_CORNER).lib)

# The slice's views are hashed, not made: the top takes whatever views stand.
build/pou_top/floorplan/slice_views.sha: FORCE
	$(call content_stamp,$@,$(wildcard $(TOP_SLICE_LEF) $(TOP_SLICE_VIEWS)/pou_slice_SS.lib $(TOP_SLICE_VIEWS)/pou_slice_$(HOLD_CORNER).lib),$(TOP_SLICE_LEF))

build/pou_top/floorplan/pou_top.odb: build/pou_top/floorplan/slice_views.sha

# The layout picture reads the slice's abstract beside the cells.
picture-pou_top: private CELL_LEFS += $(TOP_SLICE_LEF)

# ROUTED RESULTS
build/pou_top/route/pou_top.v build/pou_top/route/pou_top.spef: build/pou_top/route/pou_top.odb ;

# STREAM
# The slice's layout is merged into the top's stream.
TOP_SLICE_GDS ?= build/pou_slice/final/pou_slice.gds
build/pou_top/final/inputs.sha build/pou_top/final/pou_top.gds: private GDS_FILES += $(TOP_SLICE_GDS)
build/pou_top/final/inputs.sha build/pou_top/final/pou_top.gds: private CELL_LEFS += $(TOP_SLICE_LEF)
build/pou_top/final/inputs.sha: $(TOP_SLICE_GDS)

# The routed pictures read the slice's abstract beside the cells.
picture-route-pou_top picture-congestion-pou_top: private CELL_LEFS += $(TOP_SLICE_LEF)
