# ==============================================================================
# analysis.mk - tool commands of the hold and port budget analyses
# ==============================================================================

# $(call hold_names,level,database,names file): the hold buffers of one stage
hold_names = HOLD_LEVEL=$(1) HOLD_DB=$(2) HOLD_NAMES=$(3) \
             $(PNR) scripts/hold_classes.tcl > $(3).log 2>&1 || { tail -5 $(3).log; false; }

# $(call hold_classes,level,database,libs,sdc,spef,stage and names file pairs,report):
# the hold buffers of a routed level by path class at one corner
hold_classes = HOLD_LEVEL=$(1) HOLD_DB=$(2) HOLD_LIBS='$(3)' HOLD_SDC=$(4) HOLD_SPEF=$(5) \
               HOLD_STAGES='$(6)' HOLD_REPORT=$(7) \
               $(PNR) scripts/hold_classes.tcl > $(7).log 2>&1 || { tail -5 $(7).log; false; }

# $(call port_timing,level,database,libs,sdc,spef,output[,budgets]): the top's
# timing at every bank pin, or the bank's clock and port slack, the latter
# under trial budgets if they are given
port_timing = BUDGET_LEVEL=$(1) BUDGET_DB=$(2) BUDGET_LIBS='$(3)' BUDGET_SDC=$(4) BUDGET_SPEF=$(5) \
              BUDGET_OUT=$(6) $(if $(7),BUDGET_FRAGMENT=$(7)) \
              $(PNR) scripts/port_budgets.tcl > $(6).log 2>&1 || { tail -5 $(6).log; false; }

# $(call pin_paths,corner,libs,database,spef,sdc,items,output)
pin_paths = PIN_PATH_CORNER=$(1) PIN_PATH_LIBS='$(2)' PIN_PATH_DB=$(3) PIN_PATH_SPEF=$(4) PIN_PATH_SDC=$(5) \
            PIN_PATH_ITEMS='$(6)' $(PNR) scripts/bank_pin_paths.tcl > $(7) 2>&1 || { tail -5 $(7); false; }
