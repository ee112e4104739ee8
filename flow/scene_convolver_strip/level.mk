# Strip derivative of the scene convolver top: the same top module and tile in a rectangle
LEVELS += scene_convolver_strip
scene_convolver_strip_DESIGN := scene_convolver
scene_convolver_strip_JSON ?= designs/scene_convolver_strip.json
scene_convolver_strip_SETTINGS := flow/scene_convolver_strip/settings.tcl
scene_convolver_strip_BLACKBOXES := scatter_tile
scene_convolver_strip_BLOCK_LIBS := $(BUILD)/scatter_tile/views/scatter_tile_slow.lib

# The strip's layout reads the tile's views, and its stages the L's scripts that it shares
$(BUILD)/scene_convolver_strip/2_floorplan.odb: $(scene_convolver_TILE_VIEWS)
scene_convolver_strip_LEVEL_FILES_SHARED := flow/scene_convolver/settings.tcl $(wildcard flow/scene_convolver/*.tcl)

# The strip's views time each input of a gate alone, as the L's
scene_convolver_strip_VIEW_INPUTS := $(VIEW_SINGLE_INPUTS)
scene_convolver_strip_VIEW_SETTINGS := VIEW_SINGLE_INPUTS=$(VIEW_SINGLE_INPUTS)

# The GDS merge takes in the tile's own layout
$(BUILD)/scene_convolver_strip/final.gds: $(BUILD)/scatter_tile/final.gds

.PHONY: strip-synth strip-floorplan strip-global-place strip-place strip-views strip-image strip-guards strip-ci
.PHONY: strip-cts strip-global-route strip-route strip-eco strip-fill strip-gds strip-handoff strip-final-image
strip-synth: scene_convolver_strip-synth
strip-floorplan: scene_convolver_strip-floorplan
strip-global-place: scene_convolver_strip-global-place
strip-place: scene_convolver_strip-place
strip-views: scene_convolver_strip-views
strip-image: scene_convolver_strip-image
strip-guards: scene_convolver_strip-guards
strip-ci: scene_convolver_strip-ci
strip-cts: scene_convolver_strip-cts
strip-global-route: scene_convolver_strip-global-route
strip-route: scene_convolver_strip-route
strip-eco: scene_convolver_strip-eco
strip-fill: scene_convolver_strip-fill
strip-gds: scene_convolver_strip-gds
strip-handoff: scene_convolver_strip-handoff
strip-final-image: scene_convolver_strip-final-image

# Placement of the strip ends with its picture
scene_convolver_strip-place: $(BUILD)/scene_convolver_strip/9_place.png
