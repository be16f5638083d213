# ----------------------------------------------------------------------
# signoff.mk
# Sign-off on a frozen copy of the layout
# ----------------------------------------------------------------------

.PHONY: signoff signoff-input

# ======================================================================
# Frozen inputs
# ======================================================================

# The files of the build folder that the sign-off configurations read
# ($build in their [files]), and those that the own checks read beside
# the final layout
SIGNOFF_INPUTS     := syn/hdr_recon.v final/hdr_recon.def final/hdr_recon.gds final/hdr_recon.v \
                      floorplan/hdr_recon.def floorplan/power_sources.toml place/spares.txt
SIGNOFF_INPUT_ROOT ?= $(BUILD)/signoff_input
SIGNOFF_FLAGS      ?=

# Copy, then name the copy by the hash of its manifest. A copy of the same
# content is reused once it is seen to be whole. Only the copy in use is
# kept, since each holds a whole layout.
signoff-input: gds
	@root=$(SIGNOFF_INPUT_ROOT); new=$$root/new; \
	mkdir -p $$root; chmod -R u+w $$new 2>/dev/null; rm -rf $$new; mkdir $$new; \
	(cd $(BUILD) && cp -p --parents --reflink=auto $(SIGNOFF_INPUTS) $(abspath $(SIGNOFF_INPUT_ROOT))/new/) \
	    || { echo "FAIL signoff input: cannot copy the layout of $(BUILD)"; exit 1; }; \
	(cd $$new && sha256sum $(SIGNOFF_INPUTS) > inputs.sha256) || exit 1; \
	folder=$$root/$$(sha256sum < $$new/inputs.sha256 | cut -c1-12); \
	if [ -d $$folder ]; then \
	    chmod -R u+w $$new; rm -rf $$new; \
	    $(call input_whole,$$folder) \
	        || { echo "FAIL signoff input: $$folder no longer holds its own content; remove it to freeze again"; exit 1; }; \
	else mv $$new $$folder; fi; \
	chmod -R a-w $$folder; \
	for old in $$root/*/; do \
	    [ "$${old%/}" = "$$folder" ] || { chmod -R u+w $$old; rm -rf $$old; }; done; \
	echo $$folder > $$root/in_use; \
	echo "signoff input: $$folder"

# True while the folder holds exactly its manifest's files and content,
# and its name is still the manifest's hash
define input_whole
{ [ "$$(sha256sum < $(1)/inputs.sha256 | cut -c1-12)" = "$$(basename $(1))" ] \
  && (cd $(1) && sha256sum --quiet --strict -c inputs.sha256) \
  && [ "$$(cd $(1) && find . -type f ! -name inputs.sha256 | sed 's|^\./||' | sort)" = "$$(cut -c67- $(1)/inputs.sha256 | sort)" ]; }
endef

# ======================================================================
# Sign-off
# ======================================================================

# The whole sign-off of the outline from the committed files: its one
# layout built to GDS, the sign-off command at 891 MHz and at 1 GHz, the
# project's own checks, then the views. Every part runs.
#
# A whole run takes over an hour, and a flow started meanwhile rewrites
# the build folder, so that later checks would judge another layout than
# earlier ones. The command and the own checks therefore read the frozen
# copy, given as -D build, and the target fails if that copy, or the
# layout in the build folder that the views come from, changed by the
# end. The configurations keep $build, so that a run by hand still reads
# the build folder. The report records the hashes of the files it read
# only inside the checkout, so BUILD should lie there. SIGNOFF_FLAGS can
# narrow a trial (--only CHECKS).
signoff: signoff-input picture-final
	@input=$$(cat $(SIGNOFF_INPUT_ROOT)/in_use); status=0; \
	[ -n "$$input" ] && [ -d "$$input" ] || { echo "FAIL signoff input: no frozen layout named in $(SIGNOFF_INPUT_ROOT)/in_use"; exit 1; }; \
	for config in $(OUTLINE_SIGNOFF_CONFIGS); do \
	    signoff run $$config -D build=$$input --out $(BUILD)/signoff/$$(basename $$config .toml) $(SIGNOFF_FLAGS) \
	        || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks LAYOUT_DIR=$$input/final START_DEF=$$input/floorplan/hdr_recon.def \
	    FEED_SOURCES=$$input/floorplan/power_sources.toml SPARE_RECORD=$$input/place/spares.txt || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	if $(call input_whole,$$input); then echo "PASS signoff input: $$input unchanged"; \
	else echo "FAIL signoff input: $$input changed during the run"; status=1; fi; \
	if (cd $(BUILD) && sha256sum --quiet -c $(abspath $(SIGNOFF_INPUT_ROOT))/$$(basename $$input)/inputs.sha256); then \
	    echo "PASS signoff input: $(BUILD) still holds the signed layout"; \
	else echo "FAIL signoff input: $(BUILD) was rewritten during the run, so the views are not of the signed layout"; status=1; fi; \
	exit $$status
