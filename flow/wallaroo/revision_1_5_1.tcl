# Release 1.5.1: STATUS.BUSY across a hand-over
#
# collect's count of rays inside and its busy flag take ray_accepted, one register after the ray
# handshake like result_delivered after the result's, in place of ray_counted, a second register
# after it. In release 1.5's netlist the five gates of that count and flag read ray_counted's
# inverted output, so they move to ray_accepted's, which ingress's register drives 10 um away.
# ray_counted stays in place as a link of its scan chain, and its output then feeds only the next
# flop's scan input. No spare is used.
set moved_loads {
  u_collect.ray_counted$_SDFF_PP0_ u_ingress.ray_accepted$_SDFF_PP0_
}
