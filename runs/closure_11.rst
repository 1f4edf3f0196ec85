Closure 11: the force's cycle, the ECO fall-back route, and the build b12
=========================================================================

The force's cycle after a good cell of the forced link
------------------------------------------------------

``doc/interface.rst`` (Link timeout) gives the cycle at the pins in which the force takes effect. A good cell of the forced link whose last beat comes in the five cycles before that cycle does not move it, since the timer restarts at the cell's commit, about five cycles after its last beat, and an expiry already under way goes on. The paragraph now says so. The figure was checked on the RTL of commit 08c2e8c by a scratch case of the bench, not kept in the tree (Verilator 5.046, the bench's model with its own timer off, as in ``timeout_sweep``): with ``t`` the cycle of the last beat of a marker of ``E+1`` on link m, a good idle cell of ``E`` on a silent link r with its last beat in cycle ``t + LINK_TIMEOUT + 8 - j``, a good data cell of ``E`` right behind it, and every other link silent, the model's links were forced in the cycle that the new sentence gives, for j = 1, 2, 3, 4, 5, 6, 7, 9 and 10 on nine links, at ``LINK_TIMEOUT`` 64, 5, 2, 1 and 0, with ``SKID_BEATS`` at 2 and at 8. Every one of these 90 cases passed: for j up to 5 the force takes effect ``LINK_TIMEOUT`` + 8 cycles after the marker and the data cell, open then, is dropped; from j = 6 the idle cell and then the data cell each delay it to their last beat + ``LINK_TIMEOUT`` + 7, and the data cell is queued and leaves before any newer cell. Forced in the cycle that the sentence before the change gives, the same case failed at every ``LINK_TIMEOUT`` and both ``SKID_BEATS`` values (a newer cell left while the data cell was queued, or the data cell stayed queued).
