# Scatter tile
LEVELS += scatter_tile
scatter_tile_JSON ?= designs/scatter_tile.json
scatter_tile_SETTINGS := flow/scatter_tile/settings.tcl
scatter_tile_BLACKBOXES :=
scatter_tile_BLOCK_LIBS :=

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-views tile-image tile-guards tile-ci
.PHONY: tile-cts tile-global-route tile-route tile-eco tile-fill tile-gds tile-handoff tile-final-image
tile-synth: scatter_tile-synth
tile-floorplan: scatter_tile-floorplan
tile-global-place: scatter_tile-global-place
tile-place: scatter_tile-place
tile-cts: scatter_tile-cts
tile-global-route: scatter_tile-global-route
tile-route: scatter_tile-route
tile-eco: scatter_tile-eco
tile-fill: scatter_tile-fill
tile-gds: scatter_tile-gds
tile-handoff: scatter_tile-handoff
tile-final-image: scatter_tile-final-image
tile-views: scatter_tile-views
tile-image: scatter_tile-image
tile-guards: scatter_tile-guards
tile-ci: scatter_tile-ci
