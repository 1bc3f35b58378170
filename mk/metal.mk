# RELEASE 1.3 SOURCES
# Release 1.3 adds the correlation queue's occupancy to the status record and is
# built as a metal-only change on the release 1.2 layout. Its RTL, bench and
# model changes stand as patches in eco/metal/, applied on top of the release
# 1.1 sources (build/eco/src, which already hold 1.1's patches) in a copy of
# their own under build/metal/src, together with a copy of the model. The 1.1
# copy and everything that releases 1.1 and 1.2 read stay as they are.
METAL_DIR     := build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(wildcard eco/metal/rtl.patch eco/metal/tb.patch eco/metal/model.patch eco/metal/design.patch)
METAL_DESIGN  := $(METAL_SRC)/design.json
METAL_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_TB_FILES = $(METAL_SRC)/tb/rha_tb.sv

.PHONY: metal-src metal-synth

metal-src: $(METAL_DESIGN)

# Each shell writes a file of its own, since the checks of several releases
# read this stamp side by side in make signoff.
$(METAL_DIR)/src.sha256: $(ECO_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC)/rtl/* $(ECO_SRC)/tb/* $(ECO_DESIGN) model/*.py $(METAL_PATCHES) > $@.$$$$.new && \
	    if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

# A hunk that does not apply stops the build.
$(METAL_DESIGN): $(METAL_DIR)/src.sha256
	rm -rf $(METAL_SRC) $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new/model
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DESIGN) $(METAL_SRC).new/
	cp model/*.py $(METAL_SRC).new/model/
	for patch in $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC).new -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "metal-src: $$patch does not apply"; exit 1; }; \
	done
	mv $(METAL_SRC).new $(METAL_SRC)

# The release 1.3 synthesis, in a folder of its own. Sign-off proves the
# metal-only layout equal to this netlist.
METAL_SYNTH_NETLIST := $(METAL_DIR)/synth/rha.v

metal-synth: $(METAL_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(METAL_DIR)/synth)
$(METAL_SYNTH_NETLIST): $(METAL_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL_FILES="$(METAL_RTL_FILES)"
endif
