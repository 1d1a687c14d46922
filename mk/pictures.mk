# Layout pictures for the documents, drawn by KLayout from the levels' final DEFs

# Inputs. No target here builds them, so the pictures may come from another build folder.
PICTURE_BUILD ?= build
PICTURE_OUT ?= doc/images
PICTURE_LOGS ?= build/pictures
PICTURE_WIDTH ?= 480

# The top needs the slice's DEF as well, for the SRAMs inside each slice instance
define draw_picture
@mkdir -p $(@D) $(PICTURE_LOGS)
PICTURE_DEF=$(1) PICTURE_SLICE_DEF=$(2) PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(KLAYOUT_LEFS)" \
  klayout -zz -r flow/common/layout_picture.py > $(PICTURE_LOGS)/$(basename $(@F)).log 2>&1 \
  || { tail -20 $(PICTURE_LOGS)/$(basename $(@F)).log; exit 1; }
endef

$(PICTURE_OUT)/pukeko_cce.png: $(PICTURE_BUILD)/pukeko_cce/final.def $(PICTURE_BUILD)/cce_slice/final.def \
  flow/common/layout_picture.py
	$(call draw_picture,$(PICTURE_BUILD)/pukeko_cce/final.def,$(PICTURE_BUILD)/cce_slice/final.def)

$(PICTURE_OUT)/cce_slice.png: $(PICTURE_BUILD)/cce_slice/final.def flow/common/layout_picture.py
	$(call draw_picture,$(PICTURE_BUILD)/cce_slice/final.def,)

# Any other stage, as PICTURE_OUT/LEVEL_STAGE.png from PICTURE_BUILD/LEVEL/STAGE.odb
$(PICTURE_OUT)/%.png: FORCE
	@mkdir -p $(PICTURE_LOGS)
	level=$$(echo $* | sed 's/_[a-z]*$$//'); stage=$$(echo $* | sed 's/.*_//'); \
	DEF_ODB=$(PICTURE_BUILD)/$$level/$$stage.odb DEF_OUT=$(PICTURE_LOGS)/$*.def \
	  $(OPENROAD) -exit -no_init flow/common/write_def.tcl > $(PICTURE_LOGS)/$*_def.log 2>&1
	$(call draw_picture,$(PICTURE_LOGS)/$*.def,$(if $(filter pukeko_cce_%,$*),$(PICTURE_BUILD)/cce_slice/final.def))
