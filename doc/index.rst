.. ===========================================================================
.. index.rst
.. Documents of the engine
.. ===========================================================================

=============
Monteria-MXU
=============

Monteria-MXU is a bit-serial INT8 matrix engine in ASAP7 at 1.0 GHz, built from eight
hardened tiles and an engine top with ten SRAMs. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   release_notes
