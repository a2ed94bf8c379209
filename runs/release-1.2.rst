Release 1.2
===========

Release 1.2 is commit @REL@. It is the first functional change to the
released block: a loop that ends on the last streamed vector now closes
without a further fetch, so a pattern that ends on a loop end reaches
``IDLE`` and a waiting ``CLEAR`` runs ("Haro-FCM interface, End of a
pattern"). The change is a functional ECO on release 1.1's routed database
(``runs/functional-eco.rst``), with release 1.1's RTL, testbench and flow
left as they were, so that make still builds release 1.1 first.

The release runs were made in a clean clone of commit @REL@, with the
locked limits beside it, and four threads (eight for sign-off and the
detailed route):

- run sign-15 and sign-16: ``make signoff`` (@SIGNOFF_TIME@). It rebuilt
  release 1.1 to GDS and views, signed it off with
  ``signoff/haro_fcm.toml`` (sign-15), then derived and applied the ECO and
  signed release 1.2 off with ``signoff/haro_fcm_eco1.toml`` (sign-16),
  and ran every own check on both layouts;
- run release-3: ``signoff run signoff/haro_fcm_eco1.toml --release``
  (@RELEASE_TIME@);
- run handoff-5: ``make handoff RELEASE=1.2`` (@HANDOFF_TIME@), after
  which ``git status`` listed no changed file.

Results
-------

@RESULTS@

Before and after
----------------

Release 1.1's figures are those of sign-15 and release 1.2's those of
sign-16, both from the clean clone, made by ``scripts/release_compare.py``.
The setup and hold rows are sign-off's, over all paths of each mode at each
corner.

@TABLE@

Setup at slow fell by 0.721 ns, to 0.521 ns. The worst paths now run from
the fetch state through release 1.1's decision logic into the close's new
gates and end at the fetch index and expected address, which release 1.1
had placed for its own logic. Hold is unchanged, because the ECO adds no
path that ends at a macro, and the pins' arcs in the Liberty views are
those of release 1.1. The wire grew by 112 mm: every net that the change
touched lost its wire and was routed again from a fresh global route, and
the router moved nets round them. Power rose by 0.2 mW.

The frozen check of sign-16 compared the final layout with release 1.1's
final DEF::

@FROZEN@

It keeps ``ports``, ``pins``, ``pin_order``, ``outline``, the layers above
signal routing (``TopVia1`` to ``TopMetal2``) and ``clock_tree``, with the
new register ``u_seq.closed`` as its one exception, a new sink on an
existing leaf. Left out, with their reasons: ``logic`` and ``netlist``,
because the change adds gates, a register and new connections;
``placement``, because 153 cells are swept and its exceptions would have
to name each of them, so the goal ``cells_moved`` of 0 holds every other
cell in place instead; ``base_layers``, because new cells go where fill
and decap were taken out.

What was not run
----------------

- The kit's extra DRC rules: the release run leaves them out, as it does
  for any design over 10,000 cells. Sign-16 and sign-14 ran them.
- The test ``counter_top`` ran on the patched RTL only, not on the ECO's
  netlist.
- No directed test covers design review findings E8, E11 and E13, and the
  interface leaves open the cycles before an outer loop's next pass where
  four to 30 loops end on a pattern's last vector.
- Control mutant 101 survives (see the README's status).
