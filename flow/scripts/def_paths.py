"""LEF paths for KLayout's DEF reader, counted from the DEF's real folder.

KLayout takes the LEF paths of a DEF read relative to the DEF's folder, and the system resolves
'..' after following links. Counted from a build folder that is a link at another depth than its
target, the paths missed every LEF, and the GDS lost its vias with warnings only. The paths are
therefore counted from the folder's real path, and each is checked to reach its file from there.
"""
import os


def lef_paths(def_dir, lefs):
    """Paths of lefs relative to the real path of def_dir; raises if one does not reach its file."""
    real_dir = os.path.realpath(def_dir)
    return [checked_path(real_dir, os.path.relpath(os.path.realpath(path), real_dir), path) for path in lefs]


def checked_path(def_dir, relative, path):
    """relative as it stands, if it reaches path's file from def_dir as the system resolves it."""
    target = os.path.realpath(path)
    reached = os.path.realpath(os.path.join(def_dir, relative))
    if not os.path.isfile(target) or reached != target:
        raise ValueError(f"LEF {path} is not reached from {def_dir} as {relative} (reaches {reached})")
    return relative
