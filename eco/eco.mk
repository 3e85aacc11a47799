# patched copy of the frozen sources for the late change
BUILD_ECO ?= build/eco
ECO_PATCH_DIR ?= eco
ECO_SRC := $(BUILD_ECO)/src
ECO_SOURCES := $(BUILD_ECO)/src.done
ECO_COPIED := rtl model tb tests designs

# rtl, model and tb first, any other patch after them by name
ECO_ORDER := $(addprefix $(ECO_PATCH_DIR)/,rtl.patch model.patch tb.patch)
ECO_PATCHES = $(wildcard $(ECO_ORDER)) $(filter-out $(ECO_ORDER),$(sort $(wildcard $(ECO_PATCH_DIR)/*.patch)))
ECO_INPUTS = $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | LC_ALL=C sort)

$(BUILD_ECO)/src.key: FORCE
	@$(call key,$(ECO_INPUTS) $(ECO_PATCHES),$(notdir $(ECO_PATCHES)))

# no fuzz, so that a patch whose context lines have changed fails rather than landing
# on nearby lines
$(ECO_SOURCES): $(BUILD_ECO)/src.key
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -a $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$patch \
	    || { echo "eco-sources: FAIL $$patch does not apply"; exit 1; }; \
	done
	# the patched design files name the copy at its default place
	sed -i 's|build/eco/src/|$(ECO_SRC)/|g' $(ECO_SRC)/designs/*.json
	touch $@

.PHONY: eco-sources eco-model-test
eco-sources: $(ECO_SOURCES)

eco-model-test: $(ECO_SOURCES)
	python3 $(ECO_SRC)/model/qcu.py --self-test
