Runs
====

Every run of synthesis, layout or sign-off that decided something, failed
runs included, has a row in ``runs.csv``. A run that changed a plan or a
setting also has a short record, ``runs/NAME.rst``, with the lines of the
reports that mattered, the cause, the fix and the figures before and after.

Table of runs
-------------

+-----------+-------------------------------------------------------------+
| column    | content                                                     |
+===========+=============================================================+
| run       | name of the run, also the name of its record where one      |
|           | exists                                                      |
+-----------+-------------------------------------------------------------+
| date      | day the run ended (ISO 8601)                                |
+-----------+-------------------------------------------------------------+
| commit    | short hash of the checkout, with ``+`` when it held         |
|           | uncommitted changes                                         |
+-----------+-------------------------------------------------------------+
| level     | ``demod_slice`` or ``demod``                                |
+-----------+-------------------------------------------------------------+
| stage     | last stage reached: synth, floorplan, place, cts, route,    |
|           | final, signoff                                              |
+-----------+-------------------------------------------------------------+
| wns_ns    | worst setup slack of the main mode at the slow corner       |
+-----------+-------------------------------------------------------------+
| tns_ns    | total negative setup slack, same mode and corner            |
+-----------+-------------------------------------------------------------+
| hold_ns   | worst hold slack over the corners                           |
+-----------+-------------------------------------------------------------+
| overflow  | global routing overflow                                     |
+-----------+-------------------------------------------------------------+
| drc       | count of router or deck violations                          |
+-----------+-------------------------------------------------------------+
| area_um2  | standard-cell and macro area                                |
+-----------+-------------------------------------------------------------+
| cells     | logic cells, buffers and ties aside                         |
+-----------+-------------------------------------------------------------+
| note      | what the run was for, and what it showed                    |
+-----------+-------------------------------------------------------------+

A field that the stage does not give is left empty. Synthesis slacks are the
synthesis tool's own estimate with ideal clocks and are marked so in the note.
Figures that rest on an abstract of the slice, or on a RAM model with typical
timing alone, are marked as estimates.
