# Release 1.4: bits per key from 1, the patched copy and its bench
# Included at the end of the Makefile, after mk/str8.mk, whose lists of release 1.2's patches and sources
# it hashes.

KEYBITS_SRC     := build/keybits/src
KEYBITS_PATCHES := $(sort $(wildcard eco/keybits/*.patch))

.PHONY: keybits-src keybits-model keybits-faults keybits-bench

# patched copy of the sources and the bench's cases
# The step's stamp lies inside the copy, so that a copy deleted by hand is made again.
keybits-src:
	$(STAGE) $(KEYBITS_SRC)/stamps/src "scripts/keybits_source.sh scripts/str8_source.sh $(STR8_PATCHES) $(KEYBITS_PATCHES) $(STR8_SOURCES)" \
		"KEYBITS_SRC=$(KEYBITS_SRC) scripts/keybits_source.sh"

keybits-model: keybits-src
	python3 -m unittest discover -s $(KEYBITS_SRC)/model -p 'test_*.py' -v

# four faults of the bits-per-key rule, each of which some bench run must catch
keybits-faults:
	THREADS=$(THREADS) KEYBITS_SRC=$(KEYBITS_SRC) scripts/keybits_faults.sh

keybits-bench: keybits-src
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_lane_keybits.toml --only lock,design,bench --out build/signoff/bench_lane_keybits
	$(SIGNOFF) run -j $(THREADS) signoff/mrtf_top_keybits.toml --only lock,design,bench --out build/signoff/bench_top_keybits
