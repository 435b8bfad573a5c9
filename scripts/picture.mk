# layout picture of the routed block for the README

PICTURE_OUT ?= build/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# DB is shared with scripts/checks.mk, whose default is the placed database, so the picture
# takes DB only when it comes from the command line or the environment
PICTURE_DB = $(if $(filter command% environment%,$(origin DB)),$(DB),build/flow/6_final.odb)

.PHONY: picture

# drawn from the database as it stands; a missing database is an error and never rebuilt here
picture:
	@test -s $(PICTURE_DB) || { echo "picture: $(PICTURE_DB) is missing"; exit 1; }
	@mkdir -p $(PICTURE_OUT)
	@rm -f $(PICTURE_OUT)/souris_mrtt.boxes $(PICTURE_OUT)/souris_mrtt.png
	DB=$(PICTURE_DB) OUT=$(PICTURE_OUT)/souris_mrtt.boxes openroad -no_init -no_splash -threads 1 -exit \
	  -log $(PICTURE_OUT)/dump.log scripts/layout_picture.tcl > /dev/null
	$(PICTURE_PYTHON) scripts/layout_picture.py $(PICTURE_OUT)/souris_mrtt.boxes $(PICTURE_OUT)/souris_mrtt.png
