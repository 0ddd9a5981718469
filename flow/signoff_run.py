# ----------------------------------------------------------------------
# signoff_run.py    Mode and corner folders of a sign-off run
# ----------------------------------------------------------------------

import os

MODES = ["func", "bist", "scan_shift", "scan_capture"]
CORNERS = ["slow", "typ", "fast"]


def corner_folders(timing, fail):
    # Folder name of each (mode, corner) under a run's timing folder,
    # whose names begin with the corner (slow_1p08V_125C)
    folders = {}
    for mode in MODES:
        try:
            found = os.listdir(os.path.join(timing, mode))
        except OSError as error:
            fail(f"{timing}/{mode}: {error.strerror}")
        for corner in CORNERS:
            matches = [name for name in found if name.split("_")[0] == corner]
            if len(matches) != 1:
                fail(f"{timing}/{mode}: expected one {corner} corner folder, found {matches}")
            folders[(mode, corner)] = matches[0]
    return folders
