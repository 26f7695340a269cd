release-1: make signoff at the release commit
=============================================

Release 1.0 is commit 28006b4. It differs from 8b8f390, where run route-20 ran ``make signoff`` from a clean checkout with an empty build folder, in documents, records, the committed views, new make targets (views, views-check, drop-in, schedule-table, formal, pictures) and ``make formal`` added to the end of ``make signoff``. No file that a stage of the flow reads changed. ``make signoff THREADS=6`` at 28006b4, in a clone whose build folder was route-20's, found every stage up to date by the content of its inputs::

    build/uasp/7_route.odb is up to date
    build/uasp/final/uasp.odb is up to date
    build/uasp/final/uasp.gds is up to date

and ran the full sign-off and the project's own checks again, from 06:23 to 07:07 (44 minutes). Sign-off gave the same verdict and figures as route-20::

    SIGNOFF PASS uasp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock report passed at the slow corner and failed at the fast one on the skew schedule (17 macro clock pins, as in route-20), the cell mix, all 16 scan chains, the four-state run and the three mutant proofs passed, so ``make signoff`` ended with status 1 as the README states.

``signoff run signoff/uasp.toml --release`` at 28006b4, on the same build folder with its own output folder, ended in::

    SIGNOFF PASS uasp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars judge sign-off's own checks. The skew schedule, a target of the project's own clock report, is not among them and stays open in signoff/pending.
