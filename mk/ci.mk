# CI: sign-off function checks, the lane flow through global placement, early sign-off of both levels
.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# Layout pictures committed under runs/pictures; regenerate them after a run that moves the layout
PICTURES := runs/pictures
.PHONY: pictures
pictures:
	PICTURE_DB=$(BUILD)/hdm_lane/3_place.odb PICTURE_RESOLUTION=0.04 PICTURE_PNG=$(BUILD)/hdm_lane/placed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	PICTURE_DB=$(BUILD)/tresco_hdm/3_place.odb PICTURE_RESOLUTION=0.15 PICTURE_PNG=$(BUILD)/tresco_hdm/placed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(BUILD)/hdm_lane/placed_full.png -resize 400x $(PICTURES)/hdm_lane_placed.png
	convert $(BUILD)/tresco_hdm/placed_full.png -resize 1200x $(PICTURES)/tresco_hdm_placed.png
	convert $(BUILD)/tresco_hdm/placed_full.png -resize 480x $(PICTURES)/tresco_hdm_placed_small.png
