# Revisions A1 and B0 on copies of the base

ECO_ONE_SOURCES = build/eco/one/src
ECO_ONE_PATCHES = eco/one/rtl.patch
ECO_TWO_SOURCES = build/eco/two/src
ECO_TWO_PATCHES = eco/two/model.patch eco/two/rtl.patch
ECO_TWO_CASES = fp_flush_rne fp_flush_rtz fp_flush_rdn fp_flush_rup
ECO_TWO_VECTORS = $(wildcard eco/two/vectors/*.vec)
ECO_B0_SOURCES = build/eco/b0/src

.PHONY: eco-one-src eco-two-src eco-b0-src eco-two-model-check eco-two-vectors

# Copy the base's sources to $(1) and apply the patches $(2) in order
define eco_sources
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl model tb $(1)/
	cp -r tests/cases $(1)/tests/
	rm -rf $(1)/model/__pycache__
	for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward -d $(1) < $$patch || exit 1; \
	done
endef

# Apply ECO one's patches for the A1 top
eco-one-src:
	$(call eco_sources,$(ECO_ONE_SOURCES),$(ECO_ONE_PATCHES))

# Apply ECO two's patches and vectors
eco-two-src:
	$(call eco_sources,$(ECO_TWO_SOURCES),$(ECO_TWO_PATCHES))
	$(if $(ECO_TWO_VECTORS),cp $(ECO_TWO_VECTORS) $(ECO_TWO_SOURCES)/tests/cases/)

# Apply ECO one's patches and then ECO two's to one copy for B0
eco-b0-src:
	$(call eco_sources,$(ECO_B0_SOURCES),$(ECO_ONE_PATCHES) $(ECO_TWO_PATCHES))
	$(if $(ECO_TWO_VECTORS),cp $(ECO_TWO_VECTORS) $(ECO_B0_SOURCES)/tests/cases/)

# Check the patched model against its flush table and every vector file
eco-two-model-check: eco-two-src
	cd $(ECO_TWO_SOURCES) && /usr/bin/python3 model/selfcheck.py

# Regenerate the flush vectors with the patched model
eco-two-vectors: eco-two-src
	cd $(ECO_TWO_SOURCES) && $(PYTHON) model/generate.py --output $(CURDIR)/eco/two/vectors $(ECO_TWO_CASES)
