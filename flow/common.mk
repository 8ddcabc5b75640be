# settings that synthesis and layout share

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7

# thresholds
# rvt comes first, so flops, taps, fill and clock buffers are rvt
export ASAP7_USE_VT = RVT LVT SLVT
SBC_VT_TAGS = R L SL

# cells that neither synthesis nor layout may pick
# DFFHQx4 has no scan twin, and scan flops come in only by the swap after the floorplan
SBC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis at the slow corner
SBC_SYNTH_LIBS = $(foreach vt,$(SBC_VT_TAGS), \
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_*.lib.gz) \
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_*.lib.gz) \
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_*.lib.gz) \
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_*.lib.gz) \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SBC_CELL_LEFS = $(foreach vt,$(SBC_VT_TAGS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# slvt share of all cells
SBC_SLVT_MAX_SHARE = 0.28
# weight on the leakiest threshold in synthesis, which keeps slvt near 17% on the datapath
SBC_LEAK_PRICE = 0.08

# logic written out by hand that synthesis builds anew
# the link's CRC-32 is written bit by bit, and its xor chains came out 90 gates deep
SBC_REBUILD = chains parities

# bank and corner-turn macros
SBC_PORT_MACROS = fakeram_256x64
SBC_TOP_MACROS = fakeram_256x128
