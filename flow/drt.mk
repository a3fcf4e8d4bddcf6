# rma_engine detailed-routing settings
#
# Kept apart from flow/route.mk, which global routing reads too, so that a
# change here reruns detailed routing and the stages after it only.

# Detailed routing runs to convergence, with the flow's usual cap of 64
# rounds. Run 010 took the first round only (65 minutes on 14 threads,
# 54,231 violations) to reach GDS within one working session.
export DETAILED_ROUTE_END_ITERATION = 64

# No antenna repair after detailed routing. The platform has no diode cell
# (GRT-0246 at global routing), so each repair round would only run the
# detailed router again; violations are left to sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
