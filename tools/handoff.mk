# HAND-OFF VIEWS
# The views' sessions read the router's own database, so they run in the router.
HANDOFF_RUN = $(LAYOUT_TOOL) --no-guess -exit

# The model leaves out the exceptions that name an end (-to), and says so. The only such
# exceptions are between the two clocks inside the block, which no port path crosses, so the
# message is let pass.
HANDOFF_MODEL_RUN = $(LAYOUT_TOOL) --no-guess --allow LPN-0006 -exit
