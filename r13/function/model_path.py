"""The patched model under test: the folder named by R13_MODEL (make r13-model-tests
sets it to build/r13/src/model or build/r13/change_src/model). A test run without it
fails, rather than test the repository's unpatched model."""

import os
import sys
from pathlib import Path


def load_model():
    folder = os.environ.get("R13_MODEL")
    if not folder or not (Path(folder) / "dsp_model.py").is_file():
        raise RuntimeError("R13_MODEL must name a patched model folder (make r13-model-tests)")
    sys.path.insert(0, str(Path(folder).resolve()))
    import dsp_model
    if Path(dsp_model.__file__).resolve().parent != Path(folder).resolve():
        raise RuntimeError(f"dsp_model came from {dsp_model.__file__}, not from {folder}")
    return dsp_model
