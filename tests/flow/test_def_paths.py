"""flow/scripts/def_paths.py: LEF paths for the GDS stream from a build folder that is a link."""
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "scripts"))
from def_paths import checked_path, lef_paths  # noqa: E402


class LinkedBuildFolder(unittest.TestCase):
    """A checkout whose build/ links to a folder one level deeper than itself."""

    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        root = self.temp.name
        self.lef = os.path.join(root, "platform", "lef", "tech.lef")
        os.makedirs(os.path.dirname(self.lef))
        open(self.lef, "w").close()
        real_build = os.path.join(root, "cache", "run", "build")
        os.makedirs(os.path.join(real_build, "flow", "macros"))
        self.macro = os.path.join(real_build, "flow", "macros", "ram.lef")
        open(self.macro, "w").close()
        os.makedirs(os.path.join(root, "checkout"))
        os.symlink(real_build, os.path.join(root, "checkout", "build"))
        self.flow_dir = os.path.join(root, "checkout", "build", "flow")

    def tearDown(self):
        self.temp.cleanup()

    def test_paths_reach_their_files(self):
        real_dir = os.path.realpath(self.flow_dir)
        for path, relative in zip([self.lef, self.macro], lef_paths(self.flow_dir, [self.lef, self.macro])):
            self.assertEqual(os.path.realpath(os.path.join(real_dir, relative)), os.path.realpath(path))

    def test_path_counted_from_the_link_fails(self):
        # the GDS stream's old count: from the build folder's path as given, not its real path
        relative = os.path.relpath(os.path.realpath(self.lef), self.flow_dir)
        with self.assertRaises(ValueError):
            checked_path(os.path.realpath(self.flow_dir), relative, self.lef)

    def test_missing_file_fails(self):
        with self.assertRaises(ValueError):
            lef_paths(self.flow_dir, [self.lef + ".missing"])


if __name__ == "__main__":
    unittest.main()
