# Scene convolver top
LEVELS += scene_convolver
scene_convolver_JSON ?= designs/scene_convolver.json
scene_convolver_SETTINGS := flow/scene_convolver/settings.tcl
scene_convolver_BLACKBOXES := scatter_tile
scene_convolver_BLOCK_LIBS := $(BUILD)/scatter_tile/views/scatter_tile_slow.lib

# The top's layout reads the tile's abstract and its timing view at each corner
scene_convolver_TILE_VIEWS := $(BUILD)/scatter_tile/views/scatter_tile.lef \
	$(foreach corner,slow typical fast,$(BUILD)/scatter_tile/views/scatter_tile_$(corner).lib)
$(BUILD)/scene_convolver/2_floorplan.odb: $(scene_convolver_TILE_VIEWS)

# The top's views time each input of a gate alone (tools/README.rst)
scene_convolver_VIEW_INPUTS := $(VIEW_SINGLE_INPUTS)
scene_convolver_VIEW_SETTINGS := VIEW_SINGLE_INPUTS=$(VIEW_SINGLE_INPUTS)

# The GDS merge takes in the tile's own layout
$(BUILD)/scene_convolver/final.gds: $(BUILD)/scatter_tile/final.gds

.PHONY: top-synth top-floorplan top-global-place top-place top-views top-image top-guards top-ci
.PHONY: top-cts top-global-route top-route top-eco top-fill top-gds top-handoff top-final-image
top-synth: scene_convolver-synth
top-floorplan: scene_convolver-floorplan
top-global-place: scene_convolver-global-place
top-place: scene_convolver-place
top-views: scene_convolver-views
top-image: scene_convolver-image
top-guards: scene_convolver-guards
top-ci: scene_convolver-ci
top-cts: scene_convolver-cts
top-global-route: scene_convolver-global-route
top-route: scene_convolver-route
top-eco: scene_convolver-eco
top-fill: scene_convolver-fill
top-gds: scene_convolver-gds
top-handoff: scene_convolver-handoff
top-final-image: scene_convolver-final-image

# Placement of the top ends with its picture
scene_convolver-place: $(BUILD)/scene_convolver/9_place.png
