Release 1.1 patches
===================

Each patch applies with ``patch -p1`` to a copy of the release's sources
(rtl/, model/, tb/, tests/, designs/), in name order. ``make eco-src``
writes that copy to build/eco/src and regenerates the cases there from the
patched model.
