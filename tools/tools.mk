# tool commands
SIM       ?= poppy sim
VERILATOR ?= verilator
SYNTH     ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQUIV     ?= eqcheck
SIGNOFF   ?= signoff

SYNTH_THREADS ?= 4

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2

# the flow's platform copy of the kit views is the one that sign-off reads,
# so synthesis and layout take theirs from the same place
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2

CELL_LIB_SLOW ?= $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP  ?= $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST ?= $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF      ?= $(KIT_PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF      ?= $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
CELL_GDS      ?= $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds

# sram views
# the fast view is characterized at -55 C, the cells at -40 C
SRAM_NAME     ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIB_SLOW ?= $(KIT_PLATFORM)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_LIB_TYP  ?= $(KIT_PLATFORM)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
SRAM_LIB_FAST ?= $(KIT_PLATFORM)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
SRAM_LEF      ?= $(KIT_PLATFORM)/lef/$(SRAM_NAME).lef
SRAM_GDS      ?= $(KIT_PLATFORM)/gds/$(SRAM_NAME).gds
SRAM_MODEL    ?= $(KIT_DIR)/libs.ref/sg13g2_sram/verilog/$(SRAM_NAME).v
SRAM_MODEL_CORE ?= $(KIT_DIR)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the flow runs on the layout tool
OPENROAD_EXE ?= $(PNR_EXE)
