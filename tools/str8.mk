# Tools of release 1.2
# Included by mk/str8.mk. It uses SYNTH of tools.mk and KIT_DIR of tools/eco.mk.

# reference synthesis of a level: $(call STR8_SYNTH,TOP,FOLDER,LIKE,RTL FILES)
# LIKE is the choices file of release 1.1's build, or - for release 1.1's build itself. The folder gets
# synth.v, the stages under synth/ and the choices of this build.
STR8_SYNTH = ASAP7_LIB_DIR=$(KIT_DIR)/lib/NLDM SDC_DIR=$(STR8_SDC_DIR) $(SYNTH) --run-record $(2)/run.json \
             tools/synth/str8_ref.tcl $(1) $(2)/synth.v $(2)/synth $(3) $(2)/choices.txt $(4)
