# CI: sign-off function checks, the lane flow through global placement, early sign-off of both levels
.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# Layout pictures committed under runs/pictures; regenerate them after a run that moves the layout
PICTURES := runs/pictures
.PHONY: pictures
pictures:
	PICTURE_DB=$(BUILD)/hdm_lane/6_final.odb PICTURE_RESOLUTION=0.02 PICTURE_PNG=$(BUILD)/hdm_lane/routed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	PICTURE_DB=$(BUILD)/tresco_hdm/6_final.odb PICTURE_RESOLUTION=0.15 PICTURE_PNG=$(BUILD)/tresco_hdm/routed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert $(BUILD)/hdm_lane/routed_full.png -resize 400x $(PICTURES)/hdm_lane_routed.png
	convert $(BUILD)/tresco_hdm/routed_full.png -resize 1200x $(PICTURES)/tresco_hdm_routed.png
	convert $(BUILD)/tresco_hdm/routed_full.png -resize 480x $(PICTURES)/tresco_hdm_routed_small.png
