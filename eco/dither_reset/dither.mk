# Release 1.1 dither reset: patched RTL and testbench, and their cases
#
# Included from the Makefile. The release 1.0 sources stay as they are, and
# the patch is applied to a copy of rtl/ and tb/ under build/.

DITHER_WORK := $(CURDIR)/build/eco/dither_reset
DITHER_PATCH := eco/dither_reset/dither_reset.patch
DITHER_SOURCES = $(sort $(wildcard rtl/* tb/*))

.PHONY: eco-dither-rtl check-cases-dither

# The copy is redone when the patch or a source changes in content. The patch
# must apply exactly, so that it never lands on lines it was not written for.
eco-dither-rtl:
	@mkdir -p $(DITHER_WORK)
	@digest=$$(sha256sum $(DITHER_PATCH) $(DITHER_SOURCES) | sha256sum); \
	if [ "$$digest" == "$$(cat $(DITHER_WORK)/stamp 2>/dev/null)" ] \
	  && [ -f $(DITHER_WORK)/rtl/demod_diffrot.sv ] && [ -f $(DITHER_WORK)/tb/pahrump_demod_tb.sv ]; then \
	  echo "eco-dither-rtl: inputs unchanged, kept"; \
	else \
	  rm -rf $(DITHER_WORK)/stamp $(DITHER_WORK)/rtl $(DITHER_WORK)/tb; \
	  cp -r rtl tb $(DITHER_WORK)/; \
	  patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(DITHER_WORK) < $(DITHER_PATCH); \
	  echo "$$digest" > $(DITHER_WORK)/stamp; \
	  echo "eco-dither-rtl: $(DITHER_PATCH) applied in $(DITHER_WORK)"; \
	fi

# The committed cases must be what the generator and the model give now. A
# case file that git does not track fails as well, because git diff does not
# see it.
check-cases-dither:
	python3 tests/gen_cases.py --dither-reset balanced > /dev/null
	git diff --exit-code --stat -- tests/cases_dither
	untracked=$$(git ls-files --others --exclude-standard -- tests/cases_dither); \
	if [ -n "$$untracked" ]; then echo "tests/cases_dither: $$(wc -w <<< $$untracked) files not tracked by git"; exit 1; fi
