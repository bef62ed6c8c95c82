import pytest

from expected import build_page, fp_to_words, make_fp

BUCKET = 0x2ABCDEF1
EXTENT = 0x0123456789ABCDEF

# HAND-WORKED HEADER
# Entry map 0x2A5 marks entries 0, 2, 5, 7 and 9, and epoch 45 (0x2D) gives word 2 = 0x1234B6A5
HEADER = [0x2ABCDEF1, 0xDEADBEEF, 0x1234B6A5, 0x00001111, 0x00002222, 0x55550000, 0x77770000, 0x99990000]


def sample_words():
    tags = {0: 0x1111, 2: 0x2222, 5: 0x5555, 7: 0x7777, 9: 0x9999}
    entries = {k: (make_fp(BUCKET, tag, middle=k), EXTENT + k, 0xCAFEF000 + k, 0xAAA0 + k, 0xBBB0 + k)
               for k, tag in tags.items()}
    return build_page(BUCKET, version=0xDEADBEEF, session=0x1234, epoch=45, entries=entries)


def test_builder_matches_hand_worked_header():
    assert sample_words()[:8] == HEADER


def test_entry_nine_words():
    words = sample_words()
    assert words[116] == 0xAAF37BC4                 # fp[255:224] = bucket << 2
    assert words[117:123] == [0] * 6
    assert words[123] == 0x00099999                 # middle 9 at bit 16, tag 0x9999
    assert words[124:128] == [0x01234567, 0x89ABCDF8, 0xCAFEF009, 0xBBB9AAA9]


def test_header_decode(nd):
    page = nd.Page(sample_words())
    assert page.bucket == BUCKET
    assert page.version == 0xDEADBEEF
    assert page.session == 0x1234
    assert page.epoch == 45
    assert page.entry_map == 0x2A5
    assert page.entry_count() == 5
    assert [k for k in range(10) if page.in_use(k)] == [0, 2, 5, 7, 9]


def test_tag_decode(nd):
    page = nd.Page(sample_words())
    assert [page.tag(k) for k in range(10)] == [0x1111, 0, 0x2222, 0, 0, 0x5555, 0, 0x7777, 0, 0x9999]


def test_entry_decode(nd):
    page = nd.Page(sample_words())
    assert page.fp(9) == (0x2ABCDEF1 << 226) | (9 << 16) | 0x9999
    assert page.extent(9) == 0x0123456789ABCDF8
    assert page.count(9) == 0xCAFEF009
    assert page.tokens(9)[0] == 0xAAA9
    assert page.tokens(9)[1] == 0xBBB9
    assert page.fp(2) == (0x2ABCDEF1 << 226) | (2 << 16) | 0x2222
    assert page.count(0) == 0xCAFEF000


def test_last_token_halves(nd):
    page = nd.Page.empty(0x15)
    page.set_token(3, 1, 0xBEEF)
    assert page.words[55] == 0xBEEF0000
    page.set_token(3, 0, 0x1234)
    assert page.words[55] == 0xBEEF1234
    assert page.tokens(3)[0] == 0x1234 and page.tokens(3)[1] == 0xBEEF
    assert page.words[:55] == [0x15] + [0] * 54 and page.words[56:] == [0] * 72


def test_empty_page(nd):
    assert nd.Page.empty(0x3FFFFFFF).words == [0x3FFFFFFF] + [0] * 127


def test_remove_clears_map_bit_and_tag_only(nd):
    words = sample_words()
    page = nd.Page(list(words))
    page.remove(5)
    expected = list(words)
    expected[2] = 0x1234B685
    expected[5] = 0x00000000
    assert page.words == expected


def test_fingerprint_words(nd):
    fp = 0x00112233_44556677_8899AABB_CCDDEEFF_01234567_89ABCDEF_FEDCBA98_76543210
    words = [0x00112233, 0x44556677, 0x8899AABB, 0xCCDDEEFF, 0x01234567, 0x89ABCDEF, 0xFEDCBA98, 0x76543210]
    assert fp_to_words(fp) == words
    assert list(nd.fp_words(fp)) == words
    assert nd.words_fp(words) == fp


@pytest.mark.parametrize("fp, bucket, shard", [
    (0xDEADBEEF << 224, 0x37AB6FBB, 3),
    (1 << 226, 0x00000001, 1),
    ((1 << 226) - 1, 0x00000000, 0),
    ((1 << 256) - 1, 0x3FFFFFFF, 3),
    (0x00112233 << 224, 0x0004488C, 0),
    (0x0000000A << 224, 0x00000002, 2),
])
def test_bucket_and_shard(nd, fp, bucket, shard):
    assert nd.bucket_of(fp) == bucket
    assert nd.shard_of(bucket) == shard


def test_fill_checks(nd):
    bucket = 0x00001230
    good = build_page(bucket, version=3, session=1, entries={1: (make_fp(bucket, 0x1234), 5, 1, 0, 0)},
                      unused={4: [0xFFFFFFFF] * 12})
    assert nd.Page(list(good)).check_fill(bucket) == []

    wrong_word0 = list(good)
    wrong_word0[0] = bucket + 4
    assert nd.Page(wrong_word0).check_fill(bucket) != []

    wrong_tag = list(good)
    wrong_tag[3] = 0x12350000
    assert nd.Page(wrong_tag).check_fill(bucket) != []

    other_bucket = build_page(bucket, version=3, session=1, entries={1: (make_fp(bucket + 4, 0x1234), 5, 1, 0, 0)})
    assert nd.Page(other_bucket).check_fill(bucket) != []


def model_call(nd, name):
    for module in (nd, getattr(nd, "page", None)):
        call = getattr(module, name, None)
        if call is not None:
            return call
    pytest.fail(f"the model offers no {name}() for the specification's bucket, directory and slot fields")


# bucket, directory set, directory tag
DIRECTORY_CASES = [
    (0x37AB6FBB, 0x1BEE, 0x6F56),
    (0x3FFFFFFF, 0x1FFF, 0x7FFF),
    (0x00007FFC, 0x1FFF, 0x0000),
    (0x00008000, 0x0000, 0x0001),
]

# slot, word, live address, snapshot address
ADDRESS_CASES = [
    (0x0000, 0x00, 0x000000, 0x200000),
    (0x0001, 0x00, 0x100000, 0x300000),
    (0x0002, 0x00, 0x000100, 0x200100),
    (0x2000, 0x00, 0x000080, 0x200080),
    (0x2D5B, 0x45, 0x16ADC5, 0x36ADC5),
    (0x3FFF, 0x7F, 0x1FFFFF, 0x3FFFFF),
]


def test_directory_set_and_tag(nd):
    directory_set = model_call(nd, "directory_set")
    directory_tag = model_call(nd, "directory_tag")
    for bucket, set_index, tag in DIRECTORY_CASES:
        assert (directory_set(bucket), directory_tag(bucket)) == (set_index, tag), hex(bucket)


def test_sdram_page_address(nd):
    address = model_call(nd, "sdram_address")
    for slot, word, live, snapshot in ADDRESS_CASES:
        assert address(slot, word, False) == live, (hex(slot), hex(word))
        assert address(slot, word, True) == snapshot, (hex(slot), hex(word))
