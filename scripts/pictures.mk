# Layout pictures of both levels for the documents

PICTURE_DIR := doc/images
PICTURE_DEF_$(PART) ?= $(PART_DIR)/final.def
PICTURE_DEF_$(TOP) ?= $(TOP_DIR)/6_final.def
PICTURE_LEFS_$(PART) := $(CELL_LEFS) $(MACRO_LEFS)
PICTURE_LEFS_$(TOP) := $(CELL_LEFS) $(CURDIR)/views/ilkn_phy.lef $(PART_DIR)/views/$(PART).lef

.PHONY: pictures picture-part picture-top

# Draw one level's cells coloured by unit, with a legend below: $(1) level, $(2) width in pixels
define draw_picture
mkdir -p $(PICTURE_DIR)
klayout -zz -rd def=$(PICTURE_DEF_$(1)) -rd out=$(PICTURE_DIR)/$(1).png -rd lefs="$(PICTURE_LEFS_$(1))" \
  -rd width=$(2) -r scripts/layout_picture.py
endef

picture-part:
	$(call draw_picture,$(PART),300)

picture-top:
	$(call draw_picture,$(TOP),380)

pictures: picture-part picture-top
