Triller-LISP
============

Documents of the LISP encapsulation engine with map-cache.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
