GDS streams that repeat
=======================

Two builds of release 1.1 wrote GDS files of the same size that differed in
2,312 and 1,800 bytes. The stream was written twice more here from one routed
DEF of the base, with ``flow/stream.py`` as it stood, about two minutes
apart, and the two files were walked record by record:

.. code-block:: text

   records 15,602,006 in each; records that differ: BGNLIB 1, BGNSTR 272;
   bytes that differ: 1,092

Only the library's date (BGNLIB) and each structure's creation and
modification dates (BGNSTR) differ, so the geometry, names and hierarchy are
the same, and the difference was harmless but made every build's stream
look changed. The stream is now written without dates
(``gds2_write_timestamps`` off in KLayout's save options), and a stream
written from the same DEF at another time is byte for byte the one that the
flow built (0 records differ). Sign-off and the views read the geometry
only, so nothing else changes.
