Release run from an empty build folder with the fixed ECO antenna rounds
========================================================================

The machine restart that ended the release run of ``runs/27`` took its build folder with it, and this session runs on
another machine with an empty one. This record starts the release run once more, from a clean clone of ``b9d3be1``,
the first commit whose ECO antenna rounds end when a round puts in no diode (``runs/27``, section "Why the ECO's
antenna rounds run on").

Release run from an empty build folder
--------------------------------------

A clean clone of ``b9d3be1`` with an empty build folder (a link to a folder under ``/var/cache``) started ``make
signoff`` at 12:47. Its stage keys, printed by make in the clone: ``SYNTH_KEY`` 2a5928f8efa199e2 and ``ROUTE_KEY``
157eeda0ce1e53c7, those of release 1.0, and, since ``flow/eco.tcl`` changed, ``ECO_KEY`` a94dddfa1cee9f9a,
``ECO3_KEY`` 6071058fe98d0cb6 and ``GDS_KEY`` 1c48b911757e4b90. No stage was run by hand and no database was edited
outside ``make``.

The stages that have ended are given below with their times, from the keys' file times and the log; the record is
brought up to date as the run goes on.
