# Revision B0 on a copy of the base

ECO_TWO_SOURCES = build/eco/two/src
ECO_TWO_PATCHES = eco/two/model.patch eco/two/rtl.patch
ECO_TWO_CASES = fp_flush_rne fp_flush_rtz fp_flush_rdn fp_flush_rup
ECO_TWO_VECTORS = $(wildcard eco/two/vectors/*.vec)

.PHONY: eco-two-src eco-two-model-check eco-two-vectors

# Copy the base's sources and apply ECO two's patches and vectors
eco-two-src:
	rm -rf $(ECO_TWO_SOURCES)
	mkdir -p $(ECO_TWO_SOURCES)/tests
	cp -r rtl model tb $(ECO_TWO_SOURCES)/
	cp -r tests/cases $(ECO_TWO_SOURCES)/tests/
	rm -rf $(ECO_TWO_SOURCES)/model/__pycache__
	for patch in $(ECO_TWO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward -d $(ECO_TWO_SOURCES) < $$patch || exit 1; \
	done
	$(if $(ECO_TWO_VECTORS),cp $(ECO_TWO_VECTORS) $(ECO_TWO_SOURCES)/tests/cases/)

# Check the patched model against its flush table and every vector file
eco-two-model-check: eco-two-src
	cd $(ECO_TWO_SOURCES) && /usr/bin/python3 model/selfcheck.py

# Regenerate the flush vectors with the patched model
eco-two-vectors: eco-two-src
	cd $(ECO_TWO_SOURCES) && $(PYTHON) model/generate.py --output $(CURDIR)/eco/two/vectors $(ECO_TWO_CASES)
