# synthesis of a patched level into a folder of its own, by the same script, libraries and options as the
# released level: top, RTL files, SDC, SRAM macros, black boxes, folder
define synthesize_into
	@mkdir -p $(6)
	SYNTH_TOP=$(1) SYNTH_DIR=$(6) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(strip $(SYNTH_CELL_LIBS) $(call sram_libs,$(4)))" \
	SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(5)" \
	$(SYNTH) tools/synth.tcl > $(6)/synth.log 2>&1 \
	  || { tail -20 $(6)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|wns|tns) ' $(6)/synth.log
endef
# the layout tool's commands that the metal-only ECO stage calls
METAL_HOOKS = tools/metal.tcl
