from .page import Page


def newer(a, b):
    """(session, version) of image a is newer than that of b."""
    return (a.session, a.version) > (b.session, b.version)


class DurableStore:
    """The durable index that both SoCs write, with compare-and-write on (session, version)."""

    def __init__(self):
        self.pages = {}

    def copy(self):
        result = DurableStore()
        result.pages = dict(self.pages)
        return result

    def get(self, bucket):
        page = self.pages.get(bucket)
        return page.copy() if page is not None else Page.empty(bucket)

    def held(self, bucket):
        return bucket in self.pages

    def apply_flush(self, image):
        """Apply a FLUSH image. Returns 'write', 'keep' or 'discard'; only the first two are acknowledged."""
        current = self.get(image.bucket)
        if newer(image, current):
            self.pages[image.bucket] = image.copy()
            return "write"
        if (image.session, image.version) == (current.session, current.version):
            return "keep"
        return "discard"

    def put(self, page, bucket=None):
        self.pages[page.bucket if bucket is None else bucket] = page.copy()
