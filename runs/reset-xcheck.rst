Unknown write-channel strobes after reset
=========================================

The four-state reset check (``tests/four_state.sh xcheck``) runs the cluster
from an unknown start, applies both resets and fails on any control output
that is unknown once they have ended. Its first run failed on the
``wchN_strb`` outputs, which stayed unknown after reset.

The strobe registers of the write-channel outputs loaded only with a beat and
had no reset, so they stayed unknown until each channel's first beat. A
receiver that samples the strobes with ``valid`` low sees no harm, but the
specification asks that no control output be unknown after reset. The strobes
now reset to zero (commit "Reset the write channel strobe registers"), and the
check passes.
