# Release 1.6: the wide-memory version of release 1.5, two 256x256 SRAMs a lane
# Included at the end of the Makefile, after mk/lp.mk, whose sources release 1.6 starts from.

WIDE_ROOT   := build/wide
WIDE_SRC    := $(WIDE_ROOT)/src
WIDE_STAMPS := $(WIDE_ROOT)/stamps

.PHONY: wide-src

# release 1.5's patched copy with the wide-memory patch on top
WIDE_SOURCES = scripts/wide_source.sh $(LP_SOURCES) $(sort $(wildcard eco/wide/*.patch))
wide-src:
	mkdir -p $(WIDE_ROOT)
	$(STAGE) $(WIDE_STAMPS)/src "$(WIDE_SOURCES)" "scripts/wide_source.sh > $(WIDE_ROOT)/src.log 2>&1"
include mk/wide_bench.mk
include mk/wide_layout.mk
include tools/wide_equiv.mk
