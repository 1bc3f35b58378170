# RELEASE 1.1 ECO
# The change to the released design stands as patches in eco/ against rtl/, tb/ and
# design.json. They are applied to a copy under build/eco/src, which the ECO's
# synthesis, benches and sign-off read; rtl/, tb/ and design.json stay as released.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/design.patch)
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-src eco-synth

eco-src: $(ECO_DESIGN)

# Each shell writes a file of its own, since the checks of several releases
# read this stamp side by side in make signoff.
$(ECO_DIR)/src.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/* tb/* design.json $(ECO_PATCHES) > $@.$$$$.new && \
	    if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

# A hunk that does not apply stops the build.
$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC).new -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	mv $(ECO_SRC).new $(ECO_SRC)

# The sub-make rewrites the netlist only when its stamp's content changes, so
# what depends on it is not redone otherwise. Inside that sub-make the netlist
# is synthesis's own target.
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/rha.v

eco-synth: $(ECO_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"
endif
