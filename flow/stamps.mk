# ==============================================================================
# stamps.mk : content stamps of flow sources and settings
# ==============================================================================

STAMPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STAMPS_DIR  := build/stamps
STAMPS      := $(STAMPS_ROOT)/$(STAMPS_DIR)

.PHONY: stamps-force
.PRECIOUS: $(STAMPS)/%.md5 $(STAMPS)/settings/%

# ------------------------------------------------------------------------------
# Source stamps
# ------------------------------------------------------------------------------
# Files in build/ and outside the checkout keep their dates.
source_stamp = $(foreach file,$(1),$(if $(filter $(STAMPS_ROOT)/build/%,$(file)),$(file), \
                 $(patsubst $(STAMPS_ROOT)/%,$(STAMPS)/%.md5,$(file))))

# A flow script with every script that it sources from its own folder
SCRIPT_SOURCES := $(shell cd $(STAMPS_ROOT)/flow/scripts && awk '/^[ \t]*source .*info script/ \
                    { name = $$NF; gsub(/.*[\/ ]|\]/, "", name); print FILENAME "=" name }' *.tcl)
script_sources  = $(patsubst $(1)=%,%,$(filter $(1)=%,$(SCRIPT_SOURCES)))
script_closure  = $(foreach name,$(1),$(name) $(call script_closure,$(call script_sources,$(name))))
script_stamp    = $(foreach name,$(sort $(call script_closure,$(1))),$(STAMPS)/flow/scripts/$(name).md5)

# A stamp is rewritten only when the checksum changes. Make reads its date
# again after the recipe, so the new dates of a checkout redo nothing. A new
# stamp takes the date of its source, so a build folder from before the stamps
# is judged by date once. The recipe also runs under make -n (+), so that a dry
# run shows the real plan.
stamp_file   = $(STAMPS_DIR)/$*.md5
stamp_update = md5sum $* | cmp -s - $(stamp_file) || md5sum $* > $(stamp_file)
stamp_new    = mkdir -p $(dir $(stamp_file)) && md5sum $* > $(stamp_file) && touch -r $* $(stamp_file)

$(STAMPS)/%.md5: $(STAMPS_ROOT)/% stamps-force
	+@cd $(STAMPS_ROOT) && $(if $(wildcard $@),$(stamp_update),$(stamp_new))

# ------------------------------------------------------------------------------
# Setting stamps
# ------------------------------------------------------------------------------
# The value of a make variable that changes a result. The checkout path is
# taken out, so that a checkout elsewhere gives the same value.
setting_stamp = $(STAMPS)/settings/$(1)
setting_value = $(subst $(STAMPS_ROOT)/,,$(strip $($(1))))

$(STAMPS)/settings/%: stamps-force
	+@mkdir -p $(@D) && echo '$(call setting_value,$*)' | cmp -s - $@ || echo '$(call setting_value,$*)' > $@
