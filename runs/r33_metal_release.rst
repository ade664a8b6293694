R33: release run of 1.5, not ended
==================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` from a clean clone of
``1eda806`` with an empty build folder. The first start stopped while it
rebuilt release 1.3's ECO stage, because the build disk was full:

.. code-block:: text

   [ERROR RCX-0171] cannot write build/g1g1/backend/reports/eco.spef: No space left on device (os error 28)
   signoff: the 1.4 layout did not reach its hand-off files

Old clean-clone build folders were removed, and the run was started again
from a fresh clone. That run had not ended when this record was written,
so release 1.5 has no verdict with the release bars yet. R31 and R32 hold
its sign-off figures.
