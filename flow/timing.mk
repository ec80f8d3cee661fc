# ---------------------------------------------------------------------------
# timing.mk    Corners, modes and parasitics of the routed timing
# ---------------------------------------------------------------------------

STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_CELLS  = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

CORNER_LIBS_slow = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(SRAM_CELLS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
CORNER_LIBS_fast = $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach m,$(SRAM_CELLS),$(SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)

# The slow corner takes maximum and the fast corner minimum interconnect
# capacitance, 12% above and below the rules deck's nominal values.
CAP_SCALE_slow = 1.12
CAP_SCALE_fast = 0.88

RCX_RULES    = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
TIMING_MODES = func shift mbist

# Hold margin at the fast corner, for the repairs before routing and for the
# repair on the routed layout. SRAM inputs need it.
HOLD_SLACK_MARGIN = 0.1
