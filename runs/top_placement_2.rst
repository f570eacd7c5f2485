Top placement with the current RTL: timer crash
===============================================

``make place-top`` (6 threads) on commit ``812f95d``, with the partition
abstract written from the second partition placement, stopped in the
project's check after global placement. OpenROAD crashed inside its own
setup check::

    source /work/main/flow/scripts/place_checks.tcl
    Signal 11 received
     2# sta::VertexPathIterator::VertexPathIterator(sta::Vertex*, sta::StaState const*)
     3# sta::CheckTiming::hasClkedArrival(sta::Vertex*)
     4# sta::CheckTiming::checkUnconstrainedOutputs(sta::PinSet&)

The crash is in ``check_setup -unconstrained_endpoints`` on the top with
four partition instances timed by the new abstract's Liberty. The first top
placement, with a development abstract, passed the same check. Global
placement itself finished (88% utilization, the four partitions counted as
macros). The cause is not found yet: the next step is to run the check on
``3_3_place_gp.odb`` in a session of its own with one corner loaded, and to
compare the two abstracts' Liberty views. Until then the top's figures in
the README come from the first top placement, with the earlier RTL.
