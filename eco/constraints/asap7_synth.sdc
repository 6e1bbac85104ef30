# release 1.1, synthesis of the patched RTL only (eco/eco.mk appends this file to the ECO's
# flow constraints for gatesyn; sign-off and the layout do not read it)
# no margin: the counters' cones mapped for the clock alone met the release's setup once
# the ECO's repair round had sized them (run eco1-a5: +64.3 ps in the flow)
