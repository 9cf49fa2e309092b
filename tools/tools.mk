# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence tool commands
# ============================================================================

THREADS      ?= 8
SYNTH        := gatesyn
PNR          := laypnr -threads $(THREADS) -no_splash -exit
VIEWER       := openroad -no_splash -exit
STREAMER     := klayout -zz

# Simulation build
VERILATE     := poppy verilate --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

# Synthesis
# $(call synthesize,FOLDER,LANES,FILES,DEFINES)
synthesize = env SYNTH_TOP=$(BLOCK) SYNTH_SDC=$(firstword $(SDC)) SYNTH_DEFINES="$(4)" \
             $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# Layout stage
# $(call layout,FOLDER,SCRIPT,LOG,VARIABLES)
layout = env BLOCK=$(BLOCK) BUILD_DIR=$(1) $(4) $(PNR) -log $(3) $(2) > /dev/null 2>&1 \
         || { tail -20 $(3); exit 1; }; scripts/check_log.sh $(3)

# Floorplan check
# $(call check_floorplan,DEF,SETTINGS)
check_floorplan = env BLOCK=$(BLOCK) CHECK_LANES=$(LANES) CHECK_CHAINS=$(CHAINS) CHECK_DEF=$(1) CHECK_SETTINGS=$(2) \
                  $(VIEWER) scripts/check_floorplan.tcl

# Equivalence
# $(call equivalence,FOLDER,STAGE,SYNTH_FOLDER)
equivalence = env EQ_DEFINES="$(DEFINES)" tools/eqcheck_run.sh $(1) $(2) $(3) $(BLOCK) $(THREADS) $(LANES) $(RTL)

.PHONY: eqcheck
eqcheck: equivalence

# Layout picture
# $(call picture,DEF,PNG,MICRONS_PER_PIXEL)
picture = mkdir -p $(dir $(2)) && rm -f $(2) \
          && env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3) \
          $(VIEWER) scripts/picture.tcl > /dev/null 2>&1 && test -s $(2) \
          || { echo "FAIL no picture $(2) from $(1)"; exit 1; }

# Placement picture by unit
# $(call unit_picture,DEF,PNG,MICRONS_PER_PIXEL,LABEL_MICRONS,LEFS)
unit_picture = mkdir -p $(dir $(2)) && $(STREAMER) -rd def_file=$(1) -rd png_file=$(2) -rd microns_per_pixel=$(3) \
               -rd label_microns=$(4) -rd lef_names="$(5)" -r scripts/unit_picture.py

# GDS stream
# $(call stream,DEF,GDS,LEFS,CELL_GDS,BLACK_BOXES)
stream = $(STREAMER) -rd def_file=$(1) -rd gds_file=$(2) -rd lef_names="$(3)" -rd gds_names="$(4)" \
         -rd black_box_names="$(5)" -r flow/stream_gds.py > $(2:.gds=.log) 2>&1 \
         || { tail -5 $(2:.gds=.log); rm -f $(2); exit 1; }; tail -2 $(2:.gds=.log)
