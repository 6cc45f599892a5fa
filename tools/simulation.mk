# ==============================================================================
# simulation.mk : simulator runs of the project's own checks
# ==============================================================================
# Included by flow/checks.mk. SIMULATOR comes from tools.mk.

SIMULATION_THREADS ?= 4

# Four-state run of the files $(1) with top $(2), include folders $(3),
# plusargs $(4) and start state $(5), log $(6); cells run without delays.
# The start state of the cell models' flip-flops and latches is unknown when
# empty, else zeros, ones, or a number that seeds a random start.
define simulate
	case "$(5)" in \
	  "") start= ;; \
	  zeros) start="-initreg 0" ;; \
	  ones) start="-initreg 1" ;; \
	  *) start="-initreg random:$(5)" ;; \
	esac; \
	$(SIMULATOR) sim $(1) --top $(2) $(foreach folder,$(3),-I $(folder)) -nospecify \
	  --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) \
	  $$start $(4) > $(6) 2>&1
endef
